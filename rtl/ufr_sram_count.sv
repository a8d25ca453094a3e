// Counter bank

module ufr_sram_count (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        req_i,
  input  logic        we_i,
  input  logic        clear_i,
  input  logic [7:0]  addr_i,
  input  logic [63:0] wdata_i,
  output logic [63:0] rd_data_o,
  input  logic        scan_en_i
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // Register the access beside the macro
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= req_i;
    end
  end

  logic addr_clk;
  logic data_clk;

  // Load the address on an access and the data on a write
  ufr_clock_gate u_addr_gate (
    .clk_i     (clk_i),
    .en_i      (req_i),
    .test_en_i (scan_en_i),
    .gclk_o    (addr_clk)
  );

  ufr_clock_gate u_data_gate (
    .clk_i     (clk_i),
    .en_i      (we_i),
    .test_en_i (scan_en_i),
    .gclk_o    (data_clk)
  );

  always_ff @(posedge addr_clk) begin
    we_q   <= we_i;
    addr_q <= addr_i;
  end

  // Take the write data, or zero for a clear
  //
  // A write always comes with a request, so the data register follows the
  // write enable alone and stays off the path of the request decision.
  always_ff @(posedge data_clk) begin
    wdata_q <= clear_i ? '0 : wdata_i;
  end

  fakeram_256x64 u_macro (
    .rd_out  (rd_data_o),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk_i),
    .ce_in   (ce_q)
  );

endmodule
