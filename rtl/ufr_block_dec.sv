// Block decoder

module ufr_block_dec (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [31:0] mpcp_time_i,
  input  logic [7:0]  port_enable_i,
  input  logic        s0_valid_i,
  input  logic        s0_abort_i,
  input  logic [2:0]  s0_port_i,
  input  logic        s0_burst_end_i,
  input  logic        s0_uncorr_i,
  input  logic        s0_cw_start_i,
  input  logic [1:0]  s0_header_i,
  input  logic [63:0] s0_payload_i,
  output logic        s1_valid_o,
  output logic [2:0]  s1_port_o,
  output logic [7:0]  s1_select_o,
  output logic        s1_start_o,
  output logic        s1_data_o,
  output logic        s1_term_o,
  output logic        s1_abort_o,
  output logic [2:0]  s1_cause_o,
  output logic [2:0]  s1_count_o,
  output logic        s1_burst_end_o,
  output logic [63:0] s1_payload_o,
  output logic        event_valid_o,
  output logic [2:0]  event_port_o,
  output logic [3:0]  event_counter_o,
  input  logic        scan_en_i
);

  localparam logic [2:0] CAUSE_UNCORRECTABLE = 3'd0;
  localparam logic [2:0] CAUSE_ERROR         = 3'd2;
  localparam logic [2:0] CAUSE_CUT           = 3'd3;
  localparam logic [2:0] CAUSE_DISABLED      = 3'd7;
  localparam logic [3:0] COUNTER_UNALIGNED   = 4'd8;
  localparam logic [4:0] LAST_INDEX          = 5'd26;

  // Sort the block

  logic [7:0] block_type;
  logic       control;
  logic       is_data;
  logic       is_start;
  logic       is_term;
  logic       is_other;
  logic [3:0] term_code;
  logic [2:0] term_count;

  assign block_type = s0_payload_i[7:0];
  assign control    = s0_header_i == 2'b10;
  assign is_data    = s0_header_i == 2'b01;
  assign is_start   = control & (block_type == 8'h78);

  always_comb begin
    unique case (block_type)
      8'h87:   term_code = 4'b1000;
      8'h99:   term_code = 4'b1001;
      8'hAA:   term_code = 4'b1010;
      8'hB4:   term_code = 4'b1011;
      8'hCC:   term_code = 4'b1100;
      8'hD2:   term_code = 4'b1101;
      8'hE1:   term_code = 4'b1110;
      8'hFF:   term_code = 4'b1111;
      default: term_code = 4'b0000;
    endcase
  end

  assign is_term    = control & term_code[3];
  assign term_count = term_code[2:0];
  assign is_other   = !is_data & !is_start & !is_term;

  // Decide each port's events in parallel, so that the port number only
  // selects finished results and stays out of the state loop.

  logic lane_abort;
  logic block;

  assign lane_abort = s0_valid_i & s0_abort_i;
  assign block      = s0_valid_i & !s0_abort_i;

  logic [7:0]      hit;
  logic [7:0]      frame_abort;
  logic [7:0]      frame_data;
  logic [7:0]      frame_term;
  logic [7:0]      start_taken;
  logic [7:0]      start_refused;
  logic [7:0]      misaligned;
  logic [7:0][2:0] abort_cause;
  logic [7:0][2:0] refuse_cause;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic       open_q;
    logic       aligned_q;
    logic       uncorr_q;
    logic [4:0] index_q;
    logic       last_block;
    logic       enabled;
    logic       early_start;
    logic       uncorr;
    logic       cut_first;
    logic       cut;
    logic       start_block;

    assign hit[port]   = s0_port_i == 3'(port);
    assign enabled     = port_enable_i[port];
    assign last_block  = index_q == LAST_INDEX;

    // Check the codeword position
    assign misaligned[port] = block & !s0_cw_start_i & (!aligned_q | last_block);
    assign early_start      = s0_cw_start_i & aligned_q & !last_block;

    // The codeword flag of a block that overruns index 26 belongs to the
    // codeword before it, so only its own flag counts.
    assign uncorr = s0_uncorr_i | (uncorr_q & !s0_cw_start_i & !last_block);

    // A block that cuts the open frame counts it as cut, whatever its own
    // enable or codeword state. A burst end ranks after both.
    assign cut_first = misaligned[port] | early_start | is_start;
    assign cut       = cut_first | (s0_burst_end_i & !is_term);

    // Decide the frame events
    assign frame_abort[port]   = open_q & (lane_abort | (block & (!enabled | uncorr | cut | is_other)));
    assign frame_data[port]    = open_q & block & !frame_abort[port] & is_data;
    assign frame_term[port]    = open_q & block & !frame_abort[port] & is_term;
    assign start_block         = block & !misaligned[port] & is_start;
    assign start_taken[port]   = start_block & enabled & !uncorr & !s0_burst_end_i;
    assign start_refused[port] = start_block & !start_taken[port];

    always_comb begin
      if (lane_abort | cut_first) begin
        abort_cause[port] = CAUSE_CUT;
      end else if (!enabled) begin
        abort_cause[port] = CAUSE_DISABLED;
      end else if (uncorr) begin
        abort_cause[port] = CAUSE_UNCORRECTABLE;
      end else if (cut) begin
        abort_cause[port] = CAUSE_CUT;
      end else begin
        abort_cause[port] = CAUSE_ERROR;
      end
    end

    always_comb begin
      if (!enabled) begin
        refuse_cause[port] = CAUSE_DISABLED;
      end else if (uncorr) begin
        refuse_cause[port] = CAUSE_UNCORRECTABLE;
      end else begin
        refuse_cause[port] = CAUSE_CUT;
      end
    end

    // Update the port state
    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        open_q    <= 1'b0;
        aligned_q <= 1'b0;
        uncorr_q  <= 1'b0;
        index_q   <= '0;
      end else if (s0_valid_i && hit[port]) begin
        open_q    <= start_taken[port] | (open_q & !frame_abort[port] & !frame_term[port]);
        aligned_q <= block & (s0_cw_start_i | (aligned_q & !last_block)) & !s0_burst_end_i;
        if (!s0_abort_i) begin
          uncorr_q <= s0_uncorr_i | (uncorr_q & !s0_cw_start_i);
          index_q  <= s0_cw_start_i ? 5'd0 : index_q + 5'd1;
        end
      end
    end
  end

  // Select the port's results

  logic [7:0] select_next;
  logic       frame_valid;
  logic       start_any;
  logic       data_any;
  logic       term_any;
  logic       abort_any;
  logic       misaligned_any;
  logic       refused_any;
  logic [2:0] abort_reason;
  logic [2:0] refuse_reason;

  assign select_next    = hit & (frame_abort | frame_data | frame_term | start_taken);
  assign frame_valid    = |select_next;
  assign start_any      = |(hit & start_taken);
  assign data_any       = |(hit & frame_data);
  assign term_any       = |(hit & frame_term);
  assign abort_any      = |(hit & frame_abort);
  assign misaligned_any = |(hit & misaligned);
  assign refused_any    = |(hit & start_refused);

  always_comb begin
    abort_reason  = '0;
    refuse_reason = '0;
    for (int port = 0; port < 8; port++) begin
      abort_reason  = abort_reason | (abort_cause[port] & {3{hit[port]}});
      refuse_reason = refuse_reason | (refuse_cause[port] & {3{hit[port]}});
    end
  end

  // Build the S1 payload

  logic [31:0] time_q;
  logic [63:0] start_info;
  logic [63:0] tail;
  logic [63:0] payload;

  always_ff @(posedge clk_i) begin
    time_q <= mpcp_time_i;
  end

  // Carry the LLID from preamble octets 5 and 6 with the time of the start
  assign start_info = {16'h0000, time_q, s0_payload_i[47:40], s0_payload_i[55:48]};

  // Move the terminate octets down to octet 0 and clear those past the end
  for (genvar octet = 0; octet < 8; octet++) begin : g_tail
    if (octet < 7) begin : g_octet
      assign tail[8*octet +: 8] = (term_count > octet) ? s0_payload_i[8*(octet+1) +: 8] : 8'h00;
    end else begin : g_pad
      assign tail[8*octet +: 8] = 8'h00;
    end
  end

  always_comb begin
    if (is_start) begin
      payload = start_info;
    end else if (is_term) begin
      payload = tail;
    end else begin
      payload = s0_payload_i;
    end
  end

  // S1 register

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s1_valid_o  <= 1'b0;
      s1_select_o <= '0;
      s1_start_o  <= 1'b0;
      s1_data_o   <= 1'b0;
      s1_term_o   <= 1'b0;
      s1_abort_o  <= 1'b0;
    end else begin
      s1_valid_o  <= frame_valid;
      s1_select_o <= select_next;
      s1_start_o  <= start_any;
      s1_data_o   <= data_any;
      s1_term_o   <= term_any;
      s1_abort_o  <= abort_any;
    end
  end

  // Clock the S1 fields only when a block arrives
  logic stage_clk;

  ufr_clock_gate u_stage_gate (
    .clk_i     (clk_i),
    .en_i      (s0_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s1_port_o       <= s0_port_i;
    s1_cause_o      <= abort_reason;
    s1_count_o      <= term_count;
    s1_burst_end_o  <= s0_burst_end_i;
    s1_payload_o    <= payload;
    event_port_o    <= s0_port_i;
    event_counter_o <= misaligned_any ? COUNTER_UNALIGNED : {1'b0, refuse_reason};
  end

  // Count unaligned blocks and refused starts

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      event_valid_o <= 1'b0;
    end else begin
      event_valid_o <= misaligned_any | refused_any;
    end
  end

endmodule
