// Table and counter clear

module ufr_clear_engine (
  input  logic       clk_i,
  input  logic       rst_ni,
  output logic       busy_o,
  output logic [7:0] addr_o
);

  // Step through every entry once after reset
  //
  // busy_o is high through the reset, so nothing reaches the tables or the
  // counters before the first entry is written. It falls with the write of
  // entry 255, and an access that starts in the next cycle reaches the
  // macro after that write.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      busy_o <= 1'b1;
      addr_o <= '0;
    end else if (busy_o) begin
      busy_o <= addr_o != 8'hff;
      addr_o <= addr_o + 8'd1;
    end
  end

endmodule
