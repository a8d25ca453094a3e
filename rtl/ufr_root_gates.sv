// Root clock gates

module ufr_root_gates #(
  parameter int GROUPS = 5,
  parameter int HOLD   = 4
) (
  input  logic              clk_i,
  input  logic              rst_early_ni,
  input  logic              rst_ni,
  input  logic [GROUPS-1:0] wake_i,
  output logic [GROUPS-1:0] en_o,
  output logic [GROUPS-1:0] gclk_o,
  input  logic              scan_en_i
);

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    logic [2:0] hold_q;
    logic       en_q;

    // Open the gate the cycle after a wake term rises and keep it open for
    // HOLD more cycles after they fall. Both resets force it open, because
    // the group's registers reset synchronously, and the early reset leads
    // the core reset by two cycles so that even a short reset reaches them.
    always_ff @(posedge clk_i) begin
      if (!rst_early_ni || !rst_ni || wake_i[group]) begin
        hold_q <= 3'(HOLD);
      end else if (hold_q != 3'd0) begin
        hold_q <= hold_q - 3'd1;
      end
    end

    always_ff @(posedge clk_i) begin
      en_q <= !rst_early_ni | !rst_ni | wake_i[group] | (hold_q != 3'd0);
    end

    ufr_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (en_q),
      .test_en_i (scan_en_i),
      .gclk_o    (gclk_o[group])
    );

    assign en_o[group] = en_q;
  end

endmodule
