// Drain

module ufr_drain (
  input  logic              clk_i,
  input  logic              rst_ni,
  input  logic [7:0]        default_queue_i,
  input  logic [7:0]        queue_nonempty_i,
  input  logic [7:0][71:0]  queue_head_i,
  output logic [7:0]        queue_deq_o,
  input  logic [7:0]        bank_claim_i,
  output logic [7:0]        bank_rd_en_o,
  output logic [7:0]        bank_rd_addr_o,
  input  logic [7:0][127:0] bank_rd_data_i,
  output logic [7:0][8:0]   release_ptr_o,
  input  logic              tbl_req_i,
  input  logic [1:0]        tbl_op_i,
  input  logic [2:0]        tbl_port_i,
  input  logic [7:0]        tbl_index_i,
  // An LLID entry keeps only bits 31 and 15:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       tbl_wdata_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              tbl_ack_o,
  output logic [63:0]       tbl_rdata_o,
  output logic              clear_busy_o,
  output logic              event_valid_o,
  output logic [2:0]        event_port_o,
  output logic [3:0]        event_counter_o,
  output logic              pb_valid_o,
  input  logic              pb_ready_i,
  output logic [127:0]      pb_data_o,
  output logic              pb_sop_o,
  output logic              pb_eop_o,
  output logic [3:0]        pb_empty_o,
  output logic [2:0]        pb_port_o,
  output logic [15:0]       pb_llid_o,
  output logic [7:0]        pb_queue_o,
  output logic [3:0]        pb_status_o,
  output logic [31:0]       pb_time_o,
  output logic              busy_o,
  input  logic              scan_en_i
);

  localparam logic [3:0] CounterLlidMiss = 4'd9;
  localparam int         StreamEntries   = 5;

  // Register the table port
  logic        table_req_q;
  logic [1:0]  table_op_q;
  logic [2:0]  table_port_q;
  logic [7:0]  table_index_q;
  logic [16:0] table_wdata_q;
  logic [7:0]  table_hot;
  logic        table_llid;
  logic        table_count;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      table_req_q <= 1'b0;
    end else begin
      table_req_q <= tbl_req_i;
    end
  end

  always_ff @(posedge clk_i) begin
    table_op_q    <= tbl_op_i;
    table_port_q  <= tbl_port_i;
    table_index_q <= tbl_index_i;
    table_wdata_q <= {tbl_wdata_i[31], tbl_wdata_i[15:0]};
  end

  assign table_hot   = 8'b1 << table_port_q;
  assign table_llid  = !table_op_q[1];
  assign table_count = table_op_q[1];

  // Clear the tables after reset
  logic       clear_busy;
  logic [7:0] clear_addr;

  ufr_clear_engine u_clear (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .busy_o (clear_busy),
    .addr_o (clear_addr)
  );

  assign clear_busy_o = clear_busy;

  // Read pipeline, S7 to S9
  logic        p7_valid_q;
  logic [7:0]  p7_hot_q;
  logic        p7_sop_q;
  logic        p7_eop_q;
  logic        p8_valid_q;
  logic [7:0]  p8_hot_q;
  logic        p8_sop_q;
  logic        p8_eop_q;
  logic        p9_valid_q;
  logic [7:0]  p9_hot_q;
  logic        p9_sop_q;
  logic        p9_eop_q;

  // S5: pick the next port round robin
  logic [2:0] last_port_q;
  logic       pick_valid;
  logic [2:0] pick_port;
  logic       sel_valid_q;
  logic [2:0] sel_port_q;
  logic [7:0] sel_hot_q;
  logic       start_ok_q;
  logic       start;

  always_comb begin
    pick_valid = 1'b0;
    pick_port  = last_port_q;
    for (int step = 8; step >= 1; step--) begin
      if (queue_nonempty_i[3'(last_port_q + 3'(step))]) begin
        pick_valid = 1'b1;
        pick_port  = 3'(last_port_q + 3'(step));
      end
    end
  end

  // Pop the queue a cycle after the start
  //
  // The dequeue is registered to keep the start decision off the path into
  // the queues. A pick made in the cycle of a start or in the next cycle
  // saw the old queue state, so it is dropped. Starts are at least four
  // cycles apart in any case.
  logic [7:0] deq_q;
  logic       pick_ok;
  logic       pick_held;

  assign pick_ok = pick_valid & !start & !(|deq_q);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      sel_valid_q <= 1'b0;
      start_ok_q  <= 1'b0;
      last_port_q <= 3'd7;
      deq_q       <= '0;
    end else begin
      sel_valid_q <= pick_ok;
      start_ok_q  <= pick_ok & !clear_busy & !pick_held & !(p7_valid_q & p7_sop_q) & !(p8_valid_q & p8_sop_q);
      deq_q       <= {8{start}} & sel_hot_q;
      if (start) begin
        last_port_q <= sel_port_q;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    sel_port_q <= pick_port;
    sel_hot_q  <= 8'b1 << pick_port;
  end

  // S6: read the descriptor at the selected head
  logic [71:0] head;
  logic [7:0]  head_start;
  logic [11:0] head_length;
  logic [15:0] head_llid;
  logic [7:0]  head_left;

  always_comb begin
    head = '0;
    for (int port = 0; port < 8; port++) begin
      head = head | (queue_head_i[port] & {72{sel_hot_q[port]}});
    end
  end

  assign head_start  = head[71:64];
  assign head_length = head[63:52];
  assign head_llid   = head[51:36];
  assign head_left   = head_length[11:4] - {7'b0, head_length[3:0] == 4'd0};

  // Decide the read of this cycle
  //
  // A read needs a free place in the output FIFO or stream register,
  // counted from registered state together with the three reads that are
  // still in the pipeline. It also waits while the buffer manager claims
  // the bank. A frame starts only when the previous frame's first beat has
  // left S9, so that its counter write is issued before the next counter
  // read, and not while a table access holds the port's counter bank.
  // These two conditions and the pick are settled a cycle ahead in
  // start_ok_q, which leaves the claim and the credit as the late terms.
  logic            cur_active_q;
  logic [7:0]      cur_hot_q;
  logic [8:0]      cur_ptr_q;
  logic [7:0]      cur_left_q;
  logic [7:0][8:0] release_ptr_q;
  logic [2:0]      stream_used;
  logic [3:0]      stream_taken;
  logic            credit;
  logic [7:0]      bank_update;
  logic            next_read;
  logic            last_read;
  logic            read;

  assign stream_taken = {1'b0, stream_used} + {3'b0, p7_valid_q} + {3'b0, p8_valid_q} + {3'b0, p9_valid_q};
  assign credit       = stream_taken < 4'(StreamEntries);

  assign bank_update  = ({8{p7_valid_q & p7_sop_q}} & p7_hot_q)
                      | ({8{p8_valid_q & p8_sop_q}} & p8_hot_q)
                      | ({8{p9_valid_q & p9_sop_q}} & p9_hot_q);
  assign pick_held    = tbl_req_i & tbl_op_i[1] & (tbl_port_i == pick_port);

  assign next_read = cur_active_q & credit & !(|(bank_claim_i & cur_hot_q));
  assign last_read = next_read & (cur_left_q == 8'd1);
  assign start     = start_ok_q & !cur_active_q & credit & !(|(bank_claim_i & sel_hot_q));
  assign read      = next_read | start;

  assign queue_deq_o    = deq_q;
  assign bank_rd_en_o   = ({8{next_read}} & cur_hot_q) | ({8{start}} & sel_hot_q);
  assign bank_rd_addr_o = cur_active_q ? cur_ptr_q[7:0] : head_start;

  // Step through the frame's words
  logic [8:0] sel_release;

  always_comb begin
    sel_release = '0;
    for (int port = 0; port < 8; port++) begin
      sel_release = sel_release | (release_ptr_q[port] & {9{sel_hot_q[port]}});
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      cur_active_q <= 1'b0;
    end else if (start) begin
      cur_active_q <= 1'b1;
    end else if (last_read) begin
      cur_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (start) begin
      cur_hot_q  <= sel_hot_q;
      cur_ptr_q  <= sel_release + 9'd1;
      cur_left_q <= head_left;
    end else if (next_read) begin
      cur_ptr_q  <= cur_ptr_q + 9'd1;
      cur_left_q <= cur_left_q - 8'd1;
    end
  end

  // Free each word as its read is issued: the read takes the word at this
  // edge, before the buffer manager can see the release and write there
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      release_ptr_q <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (start & sel_hot_q[port]) begin
          release_ptr_q[port] <= sel_release + 9'd1;
        end else if (next_read & cur_hot_q[port]) begin
          release_ptr_q[port] <= cur_ptr_q + 9'd1;
        end
      end
    end
  end

  assign release_ptr_o = release_ptr_q;

  // S7 to S9: follow each read
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      p7_valid_q <= 1'b0;
      p8_valid_q <= 1'b0;
      p9_valid_q <= 1'b0;
    end else begin
      p7_valid_q <= read;
      p8_valid_q <= p7_valid_q;
      p9_valid_q <= p8_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    p7_hot_q <= cur_active_q ? cur_hot_q : sel_hot_q;
    p7_sop_q <= !cur_active_q;
    p7_eop_q <= cur_active_q & (cur_left_q == 8'd1);
    p8_hot_q <= p7_hot_q;
    p8_sop_q <= p7_sop_q;
    p8_eop_q <= p7_eop_q;
    p9_hot_q <= p8_hot_q;
    p9_sop_q <= p8_sop_q;
    p9_eop_q <= p8_eop_q;
  end

  // Hold the descriptor from S6 to S8
  logic        frame_clk;
  logic [2:0]  frame_port_q;
  logic [15:0] frame_llid_q;
  logic [11:0] frame_length_q;
  logic [3:0]  frame_status_q;
  logic [31:0] frame_time_q;

  ufr_clock_gate u_frame_gate (
    .clk_i     (clk_i),
    .en_i      (sel_valid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (start) begin
      frame_port_q   <= sel_port_q;
      frame_llid_q   <= head_llid;
      frame_length_q <= head_length;
      frame_status_q <= head[35:32];
      frame_time_q   <= head[31:0];
    end
  end

  // Move it to the beat fields with the first beat's S8
  //
  // The previous frame's beats have all left S9 by the end of that cycle,
  // so one set of fields serves every beat of a frame.
  logic        beat_clk;
  logic [2:0]  beat_port_q;
  logic [15:0] beat_llid_q;
  logic [11:0] beat_length_q;
  logic [3:0]  beat_status_q;
  logic [31:0] beat_time_q;
  logic [3:0]  beat_empty_q;
  logic [7:0]  beat_queue_q;
  logic [7:0]  beat_hot;

  ufr_clock_gate u_beat_gate (
    .clk_i     (clk_i),
    .en_i      (p8_valid_q & p8_sop_q),
    .test_en_i (scan_en_i),
    .gclk_o    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_port_q   <= frame_port_q;
    beat_llid_q   <= frame_llid_q;
    beat_length_q <= frame_length_q;
    beat_status_q <= frame_status_q;
    beat_time_q   <= frame_time_q;
    beat_empty_q  <= 4'd0 - frame_length_q[3:0];
  end

  assign beat_hot = 8'b1 << beat_port_q;

  // Table access engine
  //
  // A table read or write gives way to a lookup in the same cycle, and
  // lookups are at least four cycles apart, so it waits at most one cycle.
  // A counter access also waits until no update of its bank is between
  // its read and its write. The registered request stays high for a cycle
  // after the acknowledge, so the engine rests for that cycle.
  logic table_busy_q;
  logic table_clear_q;
  logic table_ack_q;
  logic table_done_q;
  logic table_free;
  logic table_issue;
  logic table_write;
  logic table_read;

  assign table_free  = table_llid | !(|(bank_update & table_hot));
  assign table_issue = table_req_q & !table_busy_q & !clear_busy & !start & table_free;
  assign table_write = table_issue & (table_op_q == 2'd1);
  assign table_read  = table_issue & (table_op_q != 2'd1);

  // Lookup pipeline shared by frames and table reads
  logic       look7_valid_q;
  logic       look7_llid_q;
  logic       look7_count_q;
  logic       look7_table_q;
  logic [7:0] look7_hot_q;
  logic       look8_valid_q;
  logic       look8_llid_q;
  logic       look8_count_q;
  logic       look8_table_q;
  logic [7:0] look8_hot_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      table_busy_q  <= 1'b0;
      table_clear_q <= 1'b0;
      table_ack_q   <= 1'b0;
      table_done_q  <= 1'b0;
      look7_valid_q <= 1'b0;
      look8_valid_q <= 1'b0;
    end else begin
      table_busy_q  <= (table_busy_q | table_issue) & !table_done_q;
      table_clear_q <= table_issue & (table_op_q == 2'd3);
      table_ack_q   <= table_write | (look8_valid_q & look8_table_q);
      table_done_q  <= table_ack_q;
      look7_valid_q <= start | table_read;
      look8_valid_q <= look7_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    look7_llid_q  <= start | table_llid;
    look7_count_q <= start | table_count;
    look7_table_q <= !start;
    look7_hot_q   <= start ? sel_hot_q : table_hot;
    look8_llid_q  <= look7_llid_q;
    look8_count_q <= look7_count_q;
    look8_table_q <= look7_table_q;
    look8_hot_q   <= look7_hot_q;
  end

  // LLID tables
  logic [7:0]       llid_req;
  logic             llid_we;
  logic [7:0]       llid_addr;
  logic [31:0]      llid_wdata;
  logic [7:0][31:0] llid_rd_data;

  assign llid_we    = clear_busy | table_write;
  assign llid_wdata = {table_wdata_q[16], 15'b0, table_wdata_q[15:0]};

  always_comb begin
    if (clear_busy) begin
      llid_addr = clear_addr;
    end else if (start) begin
      llid_addr = head_llid[7:0];
    end else begin
      llid_addr = table_index_q;
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_llid
    assign llid_req[port] = clear_busy | (start & sel_hot_q[port]) | (table_issue & table_llid & table_hot[port]);

    ufr_sram_llid u_table (
      .clk_i     (clk_i),
      .rst_ni    (rst_ni),
      .req_i     (llid_req[port]),
      .we_i      (llid_we),
      .clear_i   (clear_busy),
      .addr_i    (llid_addr),
      .wdata_i   (llid_wdata),
      .rd_data_o (llid_rd_data[port]),
      .scan_en_i (scan_en_i)
    );
  end

  // Counter banks
  //
  // A frame's read in S6 and its write in S9 can meet a table access of
  // another bank in the same cycle, so each bank chooses its own address.
  logic             count_write;
  logic [7:0]       count_frame;
  logic [7:0]       count_frame_addr;
  logic [7:0]       count_shared_addr;
  logic [63:0]      count_sum;
  logic [7:0]       count_req;
  logic [7:0]       count_we;
  logic [7:0]       count_clear;
  logic [7:0][63:0] count_rd_data;
  logic             hit;

  assign count_write       = p9_valid_q & p9_sop_q & hit;
  assign count_frame       = ({8{start}} & sel_hot_q) | ({8{count_write}} & beat_hot);
  assign count_frame_addr  = (p9_valid_q & p9_sop_q) ? beat_llid_q[7:0] : head_llid[7:0];
  assign count_shared_addr = clear_busy ? clear_addr : table_index_q;

  for (genvar port = 0; port < 8; port++) begin : g_count
    logic       table_here;
    logic [7:0] addr;

    assign table_here        = table_count & table_hot[port] & (table_read | table_clear_q);
    assign count_req[port]   = clear_busy | count_frame[port] | table_here;
    assign count_we[port]    = clear_busy | (count_write & beat_hot[port]) | (table_clear_q & table_hot[port]);
    assign count_clear[port] = clear_busy | (table_clear_q & table_hot[port]);
    assign addr              = count_frame[port] ? count_frame_addr : count_shared_addr;

    ufr_sram_count u_bank (
      .clk_i     (clk_i),
      .rst_ni    (rst_ni),
      .req_i     (count_req[port]),
      .we_i      (count_we[port]),
      .clear_i   (count_clear[port]),
      .addr_i    (addr),
      .wdata_i   (count_sum),
      .rd_data_o (count_rd_data[port]),
      .scan_en_i (scan_en_i)
    );
  end

  // S8: capture the lookup and the counter entry
  logic [16:0] llid_pick;
  logic [63:0] count_pick;
  logic        llid_cap_clk;
  logic        count_cap_clk;
  logic [16:0] llid_cap_q;
  logic [63:0] count_cap_q;

  always_comb begin
    llid_pick  = '0;
    count_pick = '0;
    for (int port = 0; port < 8; port++) begin
      llid_pick  = llid_pick | ({llid_rd_data[port][31], llid_rd_data[port][15:0]} & {17{look8_hot_q[port]}});
      count_pick = count_pick | (count_rd_data[port] & {64{look8_hot_q[port]}});
    end
  end

  ufr_clock_gate u_llid_cap_gate (
    .clk_i     (clk_i),
    .en_i      (look8_valid_q & look8_llid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (llid_cap_clk)
  );

  ufr_clock_gate u_count_cap_gate (
    .clk_i     (clk_i),
    .en_i      (look8_valid_q & look8_count_q),
    .test_en_i (scan_en_i),
    .gclk_o    (count_cap_clk)
  );

  always_ff @(posedge llid_cap_clk) begin
    llid_cap_q <= llid_pick;
  end

  always_ff @(posedge count_cap_clk) begin
    count_cap_q <= count_pick;
  end

  assign tbl_ack_o   = table_ack_q;
  assign tbl_rdata_o = table_count ? count_cap_q : {32'b0, llid_cap_q[16], 15'b0, llid_cap_q[15:0]};

  // S8: capture the bank words
  logic [7:0][127:0] bank_word;

  for (genvar port = 0; port < 8; port++) begin : g_bank_word
    logic         word_clk;
    logic [127:0] word_q;

    ufr_clock_gate u_word_gate (
      .clk_i     (clk_i),
      .en_i      (p8_valid_q & p8_hot_q[port]),
      .test_en_i (scan_en_i),
      .gclk_o    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= bank_rd_data_i[port];
    end

    assign bank_word[port] = word_q;
  end

  // S9: decide the hit and update the counters
  logic [7:0]  first_queue;
  logic [12:0] octets_low;
  logic [27:0] octets_high;

  assign hit         = llid_cap_q[16] & (llid_cap_q[15:8] == beat_llid_q[15:8]);
  assign first_queue = hit ? llid_cap_q[7:0] : default_queue_i;

  // Select the upper octet bits by the carry of the lower twelve, so that
  // their increment runs beside the add instead of after it.
  assign octets_low  = {1'b0, count_cap_q[11:0]} + {1'b0, beat_length_q};
  assign octets_high = octets_low[12] ? count_cap_q[39:12] + 28'd1 : count_cap_q[39:12];
  assign count_sum   = {count_cap_q[63:40] + 24'd1, octets_high, octets_low[11:0]};

  always_ff @(posedge clk_i) begin
    if (p9_valid_q & p9_sop_q) begin
      beat_queue_q <= first_queue;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      event_valid_o <= 1'b0;
    end else begin
      event_valid_o <= p9_valid_q & p9_sop_q & !hit;
    end
  end

  always_ff @(posedge clk_i) begin
    event_port_o <= beat_port_q;
  end

  assign event_counter_o = CounterLlidMiss;

  // S9: select the bank and write the beat
  logic [127:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int port = 0; port < 8; port++) begin
      beat_data = beat_data | (bank_word[port] & {128{p9_hot_q[port]}});
    end
  end

  ufr_out_fifo u_out_fifo (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .beat_valid_i  (p9_valid_q),
    .beat_data_i   (beat_data),
    .beat_sop_i    (p9_sop_q),
    .beat_eop_i    (p9_eop_q),
    .beat_empty_i  (p9_eop_q ? beat_empty_q : 4'd0),
    .beat_port_i   (beat_port_q),
    .beat_llid_i   (beat_llid_q),
    .beat_queue_i  (p9_sop_q ? first_queue : beat_queue_q),
    .beat_status_i (beat_status_q),
    .beat_time_i   (beat_time_q),
    .used_o        (stream_used),
    .pb_valid_o    (pb_valid_o),
    .pb_ready_i    (pb_ready_i),
    .pb_data_o     (pb_data_o),
    .pb_sop_o      (pb_sop_o),
    .pb_eop_o      (pb_eop_o),
    .pb_empty_o    (pb_empty_o),
    .pb_port_o     (pb_port_o),
    .pb_llid_o     (pb_llid_o),
    .pb_queue_o    (pb_queue_o),
    .pb_status_o   (pb_status_o),
    .pb_time_o     (pb_time_o),
    .scan_en_i     (scan_en_i)
  );

  // Hold the root gate open while any frame, beat, lookup, table access or
  // clear is under way, or the stream still holds a beat
  assign busy_o = table_req_q | sel_valid_q | start_ok_q | (|deq_q) | cur_active_q
                | p7_valid_q | p8_valid_q | p9_valid_q
                | table_busy_q | table_clear_q | table_ack_q | table_done_q
                | look7_valid_q | look8_valid_q | event_valid_o | clear_busy
                | (stream_used != 3'd0);

  // Read a bank only when the buffer manager does not claim it
  assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1) (bank_rd_en_o & bank_claim_i) == 8'd0);

  // Start each frame at its port's release pointer, with two words or more
  assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1) !(start) || (head_start == sel_release[7:0]));
  assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1) !(start) || (head_left != 8'd0));

  // Keep counter updates and table accesses of a bank apart
  //
  // An update of a bank runs from its read in S6 to its write in S9. No
  // second update, no table read and no clear write may meet it there, and
  // no update may start while a table access holds the bank.
  for (genvar port = 0; port < 8; port++) begin : g_check
    assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1)
                     !(start & sel_hot_q[port]) || (!bank_update[port]));
    assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1)
                     !(table_read & table_count & table_hot[port]) || (!bank_update[port]));
    assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1)
                     !(start & sel_hot_q[port]) || (!(table_req_q & table_count & table_hot[port])));
    assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1)
                     !(count_frame[port] & g_count[port].table_here));
  end

endmodule
