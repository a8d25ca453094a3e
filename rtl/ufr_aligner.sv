// Aligner

module ufr_aligner (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic [11:0]  max_length_i,
  input  logic         s1_valid_i,
  input  logic [2:0]   s1_port_i,
  input  logic [7:0]   s1_select_i,
  input  logic         s1_start_i,
  input  logic         s1_data_i,
  input  logic         s1_term_i,
  input  logic         s1_abort_i,
  input  logic [2:0]   s1_cause_i,
  input  logic [2:0]   s1_count_i,
  input  logic         s1_burst_end_i,
  input  logic [63:0]  s1_payload_i,
  output logic         s2_valid_o,
  output logic [2:0]   s2_port_o,
  output logic [7:0]   s2_select_o,
  output logic [7:0]   s2_claim_o,
  output logic         s2_start_o,
  output logic [47:0]  s2_start_info_o,
  output logic         s2_write_o,
  output logic         s2_first_o,
  output logic [127:0] s2_word_o,
  output logic         s2_term_o,
  output logic [11:0]  s2_length_o,
  output logic [31:0]  s2_crc_o,
  output logic [55:0]  s2_tail_o,
  output logic         s2_burst_end_o,
  output logic         s2_abort_o,
  output logic [2:0]   s2_cause_o,
  output logic         s2_close_o,
  input  logic         scan_en_i
);

  localparam logic [2:0] CAUSE_LENGTH = 3'd4;

  // Port state

  logic [7:0][63:0] hold_q;
  logic [7:0]       hold_valid_q;
  logic [7:0][31:0] crc_q;
  logic [7:0][8:0]  blocks_q;

  // Select the port with the one-hot select from S1

  logic [63:0] hold;
  logic        hold_valid;
  logic [31:0] crc;
  logic [8:0]  blocks;

  always_comb begin
    hold       = '0;
    hold_valid = 1'b0;
    crc        = '0;
    blocks     = '0;
    for (int port = 0; port < 8; port++) begin
      hold       = hold | (hold_q[port] & {64{s1_select_i[port]}});
      hold_valid = hold_valid | (hold_valid_q[port] & s1_select_i[port]);
      crc        = crc | (crc_q[port] & {32{s1_select_i[port]}});
      blocks     = blocks | (blocks_q[port] & {9{s1_select_i[port]}});
    end
  end

  // Step the CRC and the block count

  logic [31:0] crc_step;
  logic [31:0] crc_next;

  ufr_crc32 u_crc32 (
    .crc_i  (crc),
    .data_i (s1_payload_i),
    .crc_o  (crc_step)
  );

  // Load the CRC preset (all ones) at a start
  assign crc_next = crc_step | {32{s1_start_i}};

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic        state_clk;
    logic        hold_clk;
    logic        state_en;
    logic        hold_en;
    logic [31:0] crc_port_q;
    logic [8:0]  blocks_port_q;
    logic [63:0] hold_port_q;

    assign state_en = s1_select_i[port] & (s1_start_i | s1_data_i);
    assign hold_en  = s1_select_i[port] & s1_data_i & !hold_valid_q[port];

    ufr_clock_gate u_state_gate (
      .clk_i     (clk_i),
      .en_i      (state_en),
      .test_en_i (scan_en_i),
      .gclk_o    (state_clk)
    );

    ufr_clock_gate u_hold_gate (
      .clk_i     (clk_i),
      .en_i      (hold_en),
      .test_en_i (scan_en_i),
      .gclk_o    (hold_clk)
    );

    // Count in each port apart, to keep the adder out of the port select
    always_ff @(posedge state_clk) begin
      crc_port_q    <= crc_next;
      blocks_port_q <= s1_start_i ? 9'd0 : blocks_port_q + 9'd1;
    end

    always_ff @(posedge hold_clk) begin
      hold_port_q <= s1_payload_i;
    end

    assign crc_q[port]    = crc_port_q;
    assign blocks_q[port] = blocks_port_q;
    assign hold_q[port]   = hold_port_q;

    // Fill the low half on odd data blocks and empty it on even ones
    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        hold_valid_q[port] <= 1'b0;
      end else if (s1_select_i[port]) begin
        hold_valid_q[port] <= s1_data_i & !hold_valid_q[port];
      end
    end
  end

  // Pack the word

  logic         write;
  logic         first;
  logic [127:0] word;

  assign write = (s1_data_i & hold_valid) | (s1_term_i & (hold_valid | (s1_count_i != 3'd0)));
  assign first = write & (blocks[8:1] == 8'd0);
  assign word  = hold_valid ? {s1_payload_i, hold} : {64'd0, s1_payload_i};

  // Check the length

  logic [11:0] length;
  logic        too_long;
  logic        bad_term;
  logic        abort;
  logic        close;

  assign length = {blocks, s1_count_i};

  // A data block makes the frame 8 * (blocks + 1) octets long, which is over
  // the limit exactly when blocks reaches the limit's count of whole blocks.
  assign too_long = s1_data_i & (blocks >= max_length_i[11:3]);
  assign bad_term = s1_term_i & ((blocks < 9'd8) | (length > max_length_i));
  assign abort    = s1_abort_i | too_long | bad_term;
  assign close    = s1_abort_i | s1_term_i | s1_start_i;

  // S2 register

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s2_valid_o  <= 1'b0;
      s2_select_o <= '0;
      s2_claim_o  <= '0;
      s2_start_o  <= 1'b0;
      s2_write_o  <= 1'b0;
      s2_term_o   <= 1'b0;
      s2_abort_o  <= 1'b0;
      s2_close_o  <= 1'b0;
    end else begin
      s2_valid_o  <= s1_valid_i;
      s2_select_o <= s1_select_i;
      s2_claim_o  <= s1_select_i & {8{write}};
      s2_start_o  <= s1_start_i;
      s2_write_o  <= write;
      s2_term_o   <= s1_term_i;
      s2_abort_o  <= abort;
      s2_close_o  <= close;
    end
  end

  // Clock the S2 fields only when S1 holds an event
  logic stage_clk;

  ufr_clock_gate u_stage_gate (
    .clk_i     (clk_i),
    .en_i      (s1_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s2_port_o       <= s1_port_i;
    s2_start_info_o <= s1_payload_i[47:0];
    s2_first_o      <= first;
    s2_word_o       <= word;
    s2_length_o     <= length;
    s2_crc_o        <= crc;
    s2_tail_o       <= s1_payload_i[55:0];
    s2_burst_end_o  <= s1_burst_end_i;
    s2_cause_o      <= s1_abort_i ? s1_cause_i : CAUSE_LENGTH;
  end

endmodule
