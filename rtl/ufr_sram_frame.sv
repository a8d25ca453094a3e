// Frame bank

module ufr_sram_frame (
  input  logic         clk_i,
  input  logic         wr_en_i,
  input  logic [7:0]   wr_addr_i,
  input  logic [127:0] wr_data_i,
  input  logic         rd_en_i,
  input  logic [7:0]   rd_addr_i,
  output logic [127:0] rd_data_o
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
    if (wr_en_i) begin
      addr_q <= wr_addr_i;
    end else if (rd_en_i) begin
      addr_q <= rd_addr_i;
    end
    if (wr_en_i) begin
      wdata_q <= wr_data_i;
    end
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
