// Reset synchronizer

module ufr_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic scan_mode_i,
  output logic rst_no
);

  logic stage1_q;
  logic stage2_q;

  // Sample the pin on both assertion and release, because no scan flop of
  // the library has an asynchronous reset.
  always_ff @(posedge clk_i) begin
    stage1_q <= rst_ni;
    stage2_q <= stage1_q;
  end

  // Give the tester the pin itself in scan mode
  assign rst_no = scan_mode_i ? rst_ni : stage2_q;

endmodule
