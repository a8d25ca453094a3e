// Frame bank macro model

module fakeram_256x128 (
  output reg  [127:0]   rd_out,
  input       [7:0]     addr_in,
  input                 we_in,
  input       [127:0]   wd_in,
  input                 clk,
  input                 ce_in
);

  reg [127:0] mem [0:255];
  integer     entry;

  // Serve one access per edge
  //
  // Read data is kept for one cycle only. An enable or address that is not
  // known spoils every word, because the macro could have written any of them.
  always @(posedge clk) begin
    rd_out <= {128{1'bx}};
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        rd_out <= mem[addr_in];
      end else begin
        mem[addr_in] <= {128{1'bx}};
      end
    end else if (ce_in !== 1'b0) begin
      for (entry = 0; entry < 256; entry = entry + 1) begin
        mem[entry] <= {128{1'bx}};
      end
    end
  end

endmodule
