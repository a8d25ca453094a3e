// Integrated clock gate, simulation model

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Hold the enable while the clock is high. A blocking assignment keeps the
  // gated edge in the same time step as the clock edge, so flops on the
  // gated clock sample the same values as flops on the free clock.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
