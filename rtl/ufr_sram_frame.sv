// Frame bank

module ufr_sram_frame (
  input  logic         clk_i,
  input  logic         wr_en_i,
  input  logic [7:0]   wr_addr_i,
  input  logic [127:0] wr_data_i,
  input  logic         rd_en_i,
  input  logic [7:0]   rd_addr_i,
  output logic [127:0] rd_data_o,
  input  logic         scan_en_i
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  // Register the access beside the macro
  //
  // The write wins when both enables are high. The enables come from reset
  // state in the buffer manager and the drain, so ce_q is low one edge into
  // a reset and stays low until an access with a known address.
  always_ff @(posedge clk_i) begin
    ce_q <= wr_en_i | rd_en_i;
    we_q <= wr_en_i;
  end

  logic addr_clk;
  logic data_clk;

  // Load the address on an access and the data on a write
  ufr_clock_gate u_addr_gate (
    .clk_i     (clk_i),
    .en_i      (wr_en_i | rd_en_i),
    .test_en_i (scan_en_i),
    .gclk_o    (addr_clk)
  );

  ufr_clock_gate u_data_gate (
    .clk_i     (clk_i),
    .en_i      (wr_en_i),
    .test_en_i (scan_en_i),
    .gclk_o    (data_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= wr_en_i ? wr_addr_i : rd_addr_i;
  end

  always_ff @(posedge data_clk) begin
    wdata_q <= wr_data_i;
  end

  fakeram_256x128 u_macro (
    .rd_out  (rd_data_o),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk_i),
    .ce_in   (ce_q)
  );

endmodule
