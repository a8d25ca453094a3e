// Lane FIFO

module ufr_lane_fifo (
  input  logic        wr_clk_i,
  input  logic        wr_rst_ni,
  input  logic        wr_valid_i,
  input  logic [70:0] wr_word_i,
  input  logic        rd_clk_i,
  input  logic        rd_rst_ni,
  input  logic        rd_pop_i,
  output logic        rd_empty_o,
  output logic [70:0] rd_word_o,
  output logic        rd_overflow_o,
  output logic        rd_wake_o,
  input  logic        scan_en_i
);

  logic [3:0] wr_gray_q;
  logic [3:0] rd_gray_q;
  logic [3:0] wr_ptr_q;
  logic [7:0] wr_slot_q;
  logic [1:0] drop_gray_q;
  logic [3:0] rd_gray_sync;
  logic [3:0] rd_ptr_sync;
  logic [3:0] wr_ptr_next;
  logic       wr_full_q;
  logic       wr_accept;
  logic       wr_drop;

  // Bring the read pointer to the lane clock
  ufr_sync #(
    .WIDTH (4)
  ) u_rd_gray_sync (
    .clk_i  (wr_clk_i),
    .rst_ni (wr_rst_ni),
    .d_i    (rd_gray_q),
    .q_o    (rd_gray_sync)
  );

  // Convert the read pointer to binary
  assign rd_ptr_sync[3] = rd_gray_sync[3];
  assign rd_ptr_sync[2] = rd_ptr_sync[3] ^ rd_gray_sync[2];
  assign rd_ptr_sync[1] = rd_ptr_sync[2] ^ rd_gray_sync[1];
  assign rd_ptr_sync[0] = rd_ptr_sync[1] ^ rd_gray_sync[0];

  // Accept a word unless full
  assign wr_accept   = wr_valid_i && !wr_full_q;
  assign wr_drop     = wr_valid_i && wr_full_q;
  assign wr_ptr_next = wr_ptr_q + {3'd0, wr_accept};

  // Advance the write pointer and register full. Full is a flop so that
  // each entry's clock enable is an AND of flops. It sees the read pointer
  // one lane cycle late, which is harmless at the peak lane rate.
  always_ff @(posedge wr_clk_i) begin
    if (!wr_rst_ni) begin
      wr_ptr_q  <= '0;
      wr_slot_q <= 8'b0000_0001;
      wr_full_q <= 1'b0;
    end else begin
      wr_ptr_q  <= wr_ptr_next;
      wr_full_q <= (wr_ptr_next[3] != rd_ptr_sync[3]) && (wr_ptr_next[2:0] == rd_ptr_sync[2:0]);
      if (wr_accept) begin
        wr_slot_q <= {wr_slot_q[6:0], wr_slot_q[7]};
      end
    end
  end

  // Publish the pointer one cycle after the write, so the entry has settled
  // for a whole lane cycle before the core can see it.
  always_ff @(posedge wr_clk_i) begin
    if (!wr_rst_ni) begin
      wr_gray_q <= '0;
    end else begin
      wr_gray_q <= wr_ptr_q ^ (wr_ptr_q >> 1);
    end
  end

  // Count drops in Gray code
  always_ff @(posedge wr_clk_i) begin
    if (!wr_rst_ni) begin
      drop_gray_q <= '0;
    end else if (wr_drop) begin
      drop_gray_q <= {drop_gray_q[0], ~drop_gray_q[1]};
    end
  end

  // Store each word behind its entry's clock gate
  logic [7:0][70:0] entry_word;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic        entry_en;
    logic [70:0] word_q;

    assign entry_en = wr_slot_q[entry] & wr_valid_i & ~wr_full_q;

    ufr_clock_gate u_gate (
      .clk_i     (wr_clk_i),
      .en_i      (entry_en),
      .test_en_i (scan_en_i),
      .gclk_o    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= wr_word_i;
    end

    assign entry_word[entry] = word_q;
  end

  logic [3:0]  rd_ptr_q;
  logic [3:0]  rd_ptr_next;
  logic [3:0]  wr_gray_sync;
  logic        rd_valid_q;
  logic [70:0] rd_word_q;
  logic        rd_avail;
  logic        rd_load;

  // Bring the write pointer to the core clock
  ufr_sync #(
    .WIDTH (4)
  ) u_wr_gray_sync (
    .clk_i  (rd_clk_i),
    .rst_ni (rd_rst_ni),
    .d_i    (wr_gray_q),
    .q_o    (wr_gray_sync)
  );

  // Refill the output register when it is free or popped
  assign rd_avail    = wr_gray_sync != rd_gray_q;
  assign rd_load     = rd_avail && (!rd_valid_q || rd_pop_i);
  assign rd_ptr_next = rd_ptr_q + 4'd1;

  always_ff @(posedge rd_clk_i) begin
    if (!rd_rst_ni) begin
      rd_ptr_q   <= '0;
      rd_gray_q  <= '0;
      rd_valid_q <= 1'b0;
    end else if (rd_load) begin
      rd_ptr_q   <= rd_ptr_next;
      rd_gray_q  <= rd_ptr_next ^ (rd_ptr_next >> 1);
      rd_valid_q <= 1'b1;
    end else if (rd_pop_i) begin
      rd_valid_q <= 1'b0;
    end
  end

  logic rd_word_clk;

  // Copy the entry out
  ufr_clock_gate u_rd_word_gate (
    .clk_i     (rd_clk_i),
    .en_i      (rd_load),
    .test_en_i (scan_en_i),
    .gclk_o    (rd_word_clk)
  );

  always_ff @(posedge rd_word_clk) begin
    rd_word_q <= entry_word[rd_ptr_q[2:0]];
  end

  assign rd_empty_o = ~rd_valid_q;
  assign rd_word_o  = rd_word_q;

  logic [1:0] drop_gray_sync;
  logic [1:0] drop_count_sync;
  logic [1:0] drop_seen_q;
  logic       overflow_q;

  // Bring the drop count to the core clock
  ufr_sync #(
    .WIDTH (2)
  ) u_drop_sync (
    .clk_i  (rd_clk_i),
    .rst_ni (rd_rst_ni),
    .d_i    (drop_gray_q),
    .q_o    (drop_gray_sync)
  );

  // Convert the drop count to binary
  assign drop_count_sync[1] = drop_gray_sync[1];
  assign drop_count_sync[0] = drop_gray_sync[1] ^ drop_gray_sync[0];

  // Pulse once for each drop not yet reported. Drops come at most once per
  // lane cycle, and the two-bit count holds up to three.
  always_ff @(posedge rd_clk_i) begin
    if (!rd_rst_ni) begin
      drop_seen_q <= '0;
      overflow_q  <= 1'b0;
    end else if (drop_count_sync != drop_seen_q) begin
      drop_seen_q <= drop_seen_q + 2'd1;
      overflow_q  <= 1'b1;
    end else begin
      overflow_q  <= 1'b0;
    end
  end

  assign rd_overflow_o = overflow_q;

  // Wake the core's gated groups for a word on its way out or a drop on its
  // way to the register file
  assign rd_wake_o = rd_avail | rd_valid_q | overflow_q | (drop_count_sync != drop_seen_q);

endmodule
