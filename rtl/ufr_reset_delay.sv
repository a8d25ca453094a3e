// Core reset delay

module ufr_reset_delay (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic scan_mode_i,
  output logic rst_no,
  output logic host_rst_no
);

  logic delay_q;
  logic rst_q;

  // Assert the core reset two cycles after the synchronized reset and release
  // it one cycle after. The control domain sees the synchronized reset first
  // and lowers its ready outputs a whole control cycle before the core logic
  // enters reset, so no transfer is accepted while the core is in reset.
  always_ff @(posedge clk_i) begin
    delay_q <= rst_ni;
    rst_q <= rst_ni | delay_q;
  end

  // Hold the control side in reset from the first warning to the release
  assign host_rst_no = scan_mode_i ? rst_ni : (rst_ni & rst_q);

  // Give the tester the synchronizer output itself in scan mode
  assign rst_no = scan_mode_i ? rst_ni : rst_q;

endmodule
