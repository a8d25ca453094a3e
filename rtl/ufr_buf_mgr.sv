// Buffer manager

module ufr_buf_mgr (
  input  logic              clk_i,
  input  logic              rst_ni,
  input  logic              s2_valid_i,
  input  logic [2:0]        s2_port_i,
  input  logic [7:0]        s2_select_i,
  input  logic [7:0]        s2_claim_i,
  input  logic              s2_start_i,
  input  logic [47:0]       s2_start_info_i,
  input  logic              s2_write_i,
  input  logic              s2_first_i,
  input  logic [127:0]      s2_word_i,
  input  logic              s2_term_i,
  input  logic [11:0]       s2_length_i,
  input  logic [31:0]       s2_crc_i,
  input  logic [55:0]       s2_tail_i,
  input  logic              s2_burst_end_i,
  input  logic              s2_abort_i,
  input  logic [2:0]        s2_cause_i,
  input  logic              s2_close_i,
  output logic [7:0]        bank_claim_o,
  output logic [7:0]        bank_wr_en_o,
  output logic [7:0]        bank_wr_addr_o,
  output logic [127:0]      bank_wr_data_o,
  input  logic [7:0][8:0]   release_ptr_i,
  output logic [7:0][8:0]   free_words_o,
  input  logic [7:0]        queue_full_i,
  output logic [7:0]        queue_enq_o,
  output logic [71:0]       queue_enq_desc_o,
  output logic              event_valid_o,
  output logic [2:0]        event_port_o,
  output logic [3:0]        event_counter_o,
  input  logic              scan_en_i
);

  localparam logic [3:0] COUNTER_FCS        = 4'd1;
  localparam logic [3:0] COUNTER_BANK_FULL  = 4'd5;
  localparam logic [3:0] COUNTER_QUEUE_FULL = 4'd6;

  // Port state

  logic [7:0][8:0] wr_ptr_q;
  logic [7:0][8:0] tail_q;
  logic [7:0]      discard_q;
  logic [7:0]      full_q;
  logic [7:0]      write_port;
  logic [7:0]      rollback_port;
  logic [7:0]      s4_commit_q;
  logic [7:0]      s4_rollback_q;

  // A pointer is 256 words ahead of the release pointer when only the
  // wrap bits differ
  function automatic logic full_at(logic [8:0] pointer, logic [8:0] release_pointer);
    return (pointer[8] != release_pointer[8]) && (pointer[7:0] == release_pointer[7:0]);
  endfunction

  // Keep each port's pointer loop local to the port: its own pointer, full
  // flag and discard bit, gated by the one-hot select from S2.
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic       keep;
    logic       restore;
    logic [8:0] next_ptr;
    logic       full_if_held;
    logic       full_if_written;
    logic       full_if_restored;
    logic       full_next;

    assign keep                = s2_select_i[port] & !discard_q[port];
    assign write_port[port]    = s2_claim_i[port] & !discard_q[port] & !s2_abort_i & !full_q[port];
    assign rollback_port[port] = keep & (s2_abort_i | (s2_write_i & full_q[port]));
    assign restore             = s4_rollback_q[port] | rollback_port[port];
    assign next_ptr            = wr_ptr_q[port] + 9'd1;

    // Register the full flag of the pointer being written, by equality tests
    // that need no subtraction. It sees the drain's release one cycle late,
    // which only errs towards full.
    assign full_if_held     = full_at(wr_ptr_q[port], release_ptr_i[port]);
    assign full_if_written  = full_at(next_ptr, release_ptr_i[port]);
    assign full_if_restored = full_at(tail_q[port], release_ptr_i[port]);

    always_comb begin
      if (restore) begin
        full_next = full_if_restored;
      end else if (write_port[port]) begin
        full_next = full_if_written;
      end else begin
        full_next = full_if_held;
      end
    end

    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        wr_ptr_q[port]  <= '0;
        full_q[port]    <= 1'b0;
        discard_q[port] <= 1'b0;
      end else begin
        if (restore) begin
          wr_ptr_q[port] <= tail_q[port];
        end else if (write_port[port]) begin
          wr_ptr_q[port] <= next_ptr;
        end
        full_q[port] <= full_next;
        if (s2_select_i[port]) begin
          discard_q[port] <= !s2_close_i & (discard_q[port] | rollback_port[port]);
        end
      end
    end
  end

  assign bank_claim_o   = s2_claim_i;
  assign bank_wr_en_o   = write_port;
  assign bank_wr_data_o = s2_word_i;

  // Select the port's shared fields

  logic [8:0]  wr_ptr;
  logic [8:0]  tail;
  logic        discard;
  logic        full;
  logic        queue_full;

  always_comb begin
    wr_ptr     = '0;
    tail       = '0;
    discard    = 1'b0;
    full       = 1'b0;
    queue_full = 1'b0;
    for (int port = 0; port < 8; port++) begin
      wr_ptr     = wr_ptr | (wr_ptr_q[port] & {9{s2_select_i[port]}});
      tail       = tail | (tail_q[port] & {9{s2_select_i[port]}});
      discard    = discard | (discard_q[port] & s2_select_i[port]);
      full       = full | (full_q[port] & s2_select_i[port]);
      queue_full = queue_full | (queue_full_i[port] & s2_select_i[port]);
    end
  end

  assign bank_wr_addr_o = wr_ptr[7:0];

  // Check the FCS by its residue

  logic [31:0] residue;
  logic [31:0] expected;
  logic        fcs_ok;

  ufr_crc32 u_crc32 (
    .crc_i  (s2_crc_i),
    .data_i ({8'h00, s2_tail_i}),
    .crc_o  (residue)
  );

  // The tail is padded to 8 octets with zeros, so the residue 0xDEBB20E3 is
  // compared after the same 8 - k zero octets.
  always_comb begin
    case (s2_length_i[2:0])
      3'd0: expected = 32'h842A3990;
      3'd1: expected = 32'h94784E13;
      3'd2: expected = 32'h1C759789;
      3'd3: expected = 32'h19F6EB51;
      3'd4: expected = 32'h9ADD2096;
      3'd5: expected = 32'h62932081;
      3'd6: expected = 32'h4E3D5E5C;
      3'd7: expected = 32'h39DD08E2;
    endcase
  end

  assign fcs_ok = residue == expected;

  // Decide the frame outcome

  logic live;
  logic abort_now;
  logic full_drop;
  logic term_now;
  logic commit;
  logic fcs_fail;
  logic queue_drop;

  assign live       = s2_valid_i & !discard;
  assign abort_now  = live & s2_abort_i;
  assign full_drop  = live & !s2_abort_i & s2_write_i & full;
  assign term_now   = live & s2_term_i & !s2_abort_i & !full_drop;
  assign commit     = term_now & fcs_ok & !queue_full;
  assign fcs_fail   = term_now & !fcs_ok;
  assign queue_drop = term_now & fcs_ok & queue_full;

  // Frame status from the first word

  logic [7:0][2:0]  status_q;
  logic [7:0][47:0] info_q;
  logic [2:0]       first_status;
  logic [2:0]       status;
  logic [47:0]      info;

  assign first_status[0] = s2_word_i[0];
  assign first_status[1] = s2_word_i[111:96] == 16'h0888;
  assign first_status[2] = s2_word_i[111:96] == 16'h0081;

  for (genvar port = 0; port < 8; port++) begin : g_info
    logic        info_clk;
    logic [47:0] info_port_q;

    ufr_clock_gate u_info_gate (
      .clk_i     (clk_i),
      .en_i      (s2_select_i[port] & s2_start_i),
      .test_en_i (scan_en_i),
      .gclk_o    (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_port_q <= s2_start_info_i;
    end

    assign info_q[port] = info_port_q;

    always_ff @(posedge clk_i) begin
      if (s2_select_i[port] && s2_first_i) begin
        status_q[port] <= first_status;
      end
    end
  end

  always_comb begin
    status = '0;
    info   = '0;
    for (int port = 0; port < 8; port++) begin
      status = status | (status_q[port] & {3{s2_select_i[port]}});
      info   = info | (info_q[port] & {48{s2_select_i[port]}});
    end
  end

  // S4 register

  logic        desc_clk;
  logic [71:0] desc_q;

  ufr_clock_gate u_desc_gate (
    .clk_i     (clk_i),
    .en_i      (s2_term_i),
    .test_en_i (scan_en_i),
    .gclk_o    (desc_clk)
  );

  // Pack the descriptor: start word, length, LLID, status, time
  always_ff @(posedge desc_clk) begin
    desc_q <= {tail[7:0], s2_length_i, info[15:0], s2_burst_end_i, status, info[47:16]};
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s4_commit_q   <= '0;
      s4_rollback_q <= '0;
    end else begin
      s4_commit_q   <= s2_select_i & {8{commit}};
      s4_rollback_q <= s2_select_i & {8{fcs_fail | queue_drop}};
    end
  end

  assign queue_enq_o      = s4_commit_q;
  assign queue_enq_desc_o = desc_q;

  // Commit the frame: the terminate's word is already in the pointer, and no
  // other word of the port can reach S3 before the next start.
  always_ff @(posedge clk_i) begin
    for (int port = 0; port < 8; port++) begin
      if (!rst_ni) begin
        tail_q[port] <= '0;
      end else if (s4_commit_q[port]) begin
        tail_q[port] <= wr_ptr_q[port];
      end
    end
  end

  // Count dropped frames

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      event_valid_o <= 1'b0;
    end else begin
      event_valid_o <= abort_now | full_drop | fcs_fail | queue_drop;
    end
  end

  always_ff @(posedge clk_i) begin
    event_port_o <= s2_port_i;
    if (abort_now) begin
      event_counter_o <= {1'b0, s2_cause_i};
    end else if (full_drop) begin
      event_counter_o <= COUNTER_BANK_FULL;
    end else if (fcs_fail) begin
      event_counter_o <= COUNTER_FCS;
    end else begin
      event_counter_o <= COUNTER_QUEUE_FULL;
    end
  end

  // Free words

  always_ff @(posedge clk_i) begin
    for (int port = 0; port < 8; port++) begin
      if (!rst_ni) begin
        free_words_o[port] <= 9'd256;
      end else begin
        free_words_o[port] <= 9'd256 - (wr_ptr_q[port] - release_ptr_i[port]);
      end
    end
  end

  // Pipeline rules the pointers rely on

  for (genvar port = 0; port < 8; port++) begin : g_check
    assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1)
      !((s4_commit_q[port] | s4_rollback_q[port]) & (write_port[port] | rollback_port[port])));
    assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1)
      !(queue_enq_o[port] & queue_full_i[port]));
  end

endmodule
