// CRC-32 over one 64-bit block

module ufr_crc32 (
  input  logic [31:0] crc_i,
  input  logic [63:0] data_i,
  output logic [31:0] crc_o
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Find which state and data bits feed each result bit, by running the
  // reflected shift register over the 64 data bits with one-hot inputs.
  function automatic logic [31:0][95:0] input_masks();
    logic [31:0][95:0] masks;
    logic [95:0]       feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      masks[bit_index] = 96'b1 << bit_index;
    end
    for (int position = 0; position < 64; position++) begin
      feedback = masks[0] ^ (96'b1 << (32 + position));
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        masks[bit_index] = masks[bit_index + 1] ^ (POLYNOMIAL[bit_index] ? feedback : 96'b0);
      end
      masks[31] = POLYNOMIAL[31] ? feedback : 96'b0;
    end
    return masks;
  endfunction

  localparam logic [31:0][95:0] MASKS = input_masks();

  // Reduce the state and the data apart, so that the data half is ready
  // before the state arrives through its port select.
  logic [31:0] state_part;
  logic [31:0] data_part;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    assign state_part[bit_index] = ^(crc_i & MASKS[bit_index][31:0]);
    assign data_part[bit_index]  = ^(data_i & MASKS[bit_index][95:32]);
  end

  assign crc_o = state_part ^ data_part;

endmodule
