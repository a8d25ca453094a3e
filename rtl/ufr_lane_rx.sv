// Lane receiver

module ufr_lane_rx (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [35:0] data_i,
  output logic        wr_valid_o,
  output logic [70:0] wr_word_o,
  input  logic        scan_en_i
);

  logic [35:0] rise_q;
  logic [35:0] fall_q;
  logic        word_valid_q;
  logic [70:0] word_q;

  // Capture each pin straight into a flop with no logic in front, because
  // the data window is only 250 ps wide. The first half comes with the
  // rising edge.
  always_ff @(posedge clk_i) begin
    rise_q <= data_i;
  end

  // Capture the second half on the falling edge
  always_ff @(negedge clk_i) begin
    fall_q <= data_i;
  end

  // Assemble the word on the next rising edge
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= rise_q[35];
    end
  end

  logic word_clk;

  // Load the word only behind a captured valid bit, since the capture flops
  // run on every lane cycle between bursts
  ufr_clock_gate u_word_gate (
    .clk_i     (clk_i),
    .en_i      (rise_q[35]),
    .test_en_i (scan_en_i),
    .gclk_o    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= {rise_q[34:0], fall_q};
  end

  assign wr_valid_o = word_valid_q;
  assign wr_word_o  = word_q;

endmodule
