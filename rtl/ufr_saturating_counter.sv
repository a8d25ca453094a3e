// Saturating read-clear counter

module ufr_saturating_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 2
) (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  clear_i,
  input  logic [STEP_WIDTH-1:0] step_i,
  output logic [WIDTH-1:0]      count_o
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count_o} + (WIDTH + 1)'(step_i);

  // A clear loads the step, so an event in the cycle of the clearing read is kept
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      count_o <= '0;
    end else if (clear_i) begin
      count_o <= WIDTH'(step_i);
    end else if (sum[WIDTH]) begin
      count_o <= '1;
    end else begin
      count_o <= sum[WIDTH-1:0];
    end
  end

endmodule
