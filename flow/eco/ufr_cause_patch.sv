// Drop cause patch

module ufr_cause_patch (
  input  logic [2:0]  cause_i,
  input  logic        valid_ni,
  input  logic        abort_ni,
  input  logic        cw_start_ni,
  input  logic [2:0]  port_ni,
  input  logic [1:0]  header_ni,
  input  logic [7:0]  type_ni,
  input  logic [7:0]  aligned_ni,
  input  logic [39:0] index_ni,
  output logic [2:0]  cause_o
);

  localparam logic [2:0] CAUSE_CUT  = 3'd3;
  localparam logic [4:0] LAST_INDEX = 5'd26;

  // Take the registers' inverted outputs back to their values
  logic       lane_abort;
  logic       block;
  logic       cw_start;
  logic [2:0] port;
  logic       is_start;

  assign lane_abort = !valid_ni & !abort_ni;
  assign block      = !valid_ni & abort_ni;
  assign cw_start   = !cw_start_ni;
  assign port       = ~port_ni;
  assign is_start   = (~header_ni == 2'b10) & (~type_ni == 8'h78);

  // Find the blocks that cut an open frame on each port
  logic [7:0] cut_first;

  for (genvar index = 0; index < 8; index++) begin : g_port
    logic aligned;
    logic last_block;

    assign aligned    = !aligned_ni[index];
    assign last_block = ~index_ni[5*index +: 5] == LAST_INDEX;

    assign cut_first[index] = (block & !cw_start & (!aligned | last_block))
                            | (cw_start & aligned & !last_block);
  end

  // Rank the cut ahead of the block's own state
  assign cause_o = (lane_abort | is_start | cut_first[port]) ? CAUSE_CUT : cause_i;

endmodule
