// Descriptor queue

module ufr_desc_queue #(
  parameter int ENTRIES = 20
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        enq_i,
  input  logic [71:0] enq_desc_i,
  input  logic        deq_i,
  output logic [71:0] head_o,
  output logic        nonempty_o,
  output logic        full_o,
  output logic [4:0]  level_o,
  input  logic        scan_en_i
);

  // One-hot pointers, so that each entry's gate enable is an AND of two flops
  logic [ENTRIES-1:0]       wr_hot_q;
  logic [ENTRIES-1:0]       rd_hot_q;
  logic [ENTRIES-1:0][71:0] entry_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      wr_hot_q <= ENTRIES'(1);
      rd_hot_q <= ENTRIES'(1);
    end else begin
      if (enq_i) begin
        wr_hot_q <= {wr_hot_q[ENTRIES-2:0], wr_hot_q[ENTRIES-1]};
      end
      if (deq_i) begin
        rd_hot_q <= {rd_hot_q[ENTRIES-2:0], rd_hot_q[ENTRIES-1]};
      end
    end
  end

  // Entries

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [71:0] desc_q;

    ufr_clock_gate u_entry_gate (
      .clk_i     (clk_i),
      .en_i      (enq_i & wr_hot_q[entry]),
      .test_en_i (scan_en_i),
      .gclk_o    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      desc_q <= enq_desc_i;
    end

    assign entry_q[entry] = desc_q;
  end

  // Head register

  logic [ENTRIES-1:0] rd_next_hot;
  logic [71:0]        next_entry;
  logic               head_clk;
  logic               head_en;

  assign rd_next_hot = {rd_hot_q[ENTRIES-2:0], rd_hot_q[ENTRIES-1]};

  always_comb begin
    next_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      next_entry = next_entry | (entry_q[entry] & {72{rd_next_hot[entry]}});
    end
  end

  // Keep the head in its own register, loaded as the head moves, so that
  // the drain's lookup starts from a flop and not from a 20:1 select.
  assign head_en = deq_i | (enq_i & !nonempty_o);

  ufr_clock_gate u_head_gate (
    .clk_i     (clk_i),
    .en_i      (head_en),
    .test_en_i (scan_en_i),
    .gclk_o    (head_clk)
  );

  // Take the arriving descriptor when no other entry is left behind the head
  always_ff @(posedge head_clk) begin
    if (enq_i && (!nonempty_o || (level_o == 5'd1))) begin
      head_o <= enq_desc_i;
    end else begin
      head_o <= next_entry;
    end
  end

  // Fill level

  logic [4:0] level_next;

  always_comb begin
    level_next = level_o;
    if (enq_i && !deq_i) begin
      level_next = level_o + 5'd1;
    end else if (deq_i && !enq_i) begin
      level_next = level_o - 5'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      level_o    <= '0;
      nonempty_o <= 1'b0;
      full_o     <= 1'b0;
    end else begin
      level_o    <= level_next;
      nonempty_o <= level_next != 5'd0;
      full_o     <= level_next == 5'(ENTRIES);
    end
  end

  assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1) !(enq_i & full_o));
  assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1) !(deq_i & !nonempty_o));

endmodule
