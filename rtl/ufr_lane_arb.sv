// Lane arbiter

module ufr_lane_arb (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [1:0]  lane_rst_ni,
  input  logic [1:0]  fifo_empty_i,
  input  logic [70:0] fifo0_word_i,
  input  logic [70:0] fifo1_word_i,
  output logic [1:0]  fifo_pop_o,
  output logic        s0_valid_o,
  output logic        s0_abort_o,
  output logic [2:0]  s0_port_o,
  output logic        s0_burst_end_o,
  output logic        s0_uncorr_o,
  output logic        s0_cw_start_o,
  output logic [1:0]  s0_header_o,
  output logic [63:0] s0_payload_o,
  output logic        wake_o,
  input  logic        scan_en_i
);

  logic [1:0]      lane_run_q;
  logic [1:0]      abort_request_q;
  logic [1:0][1:0] abort_index_q;
  logic            last_q;
  logic [1:0]      lane_ready;
  logic            grant;
  logic [1:0]      pop;
  logic [1:0]      abort;

  // Pick a lane. A lane that owes the aborts of its ports takes its turn
  // like a lane with a word, so that the other lane keeps every second cycle
  // and its FIFO does not back up while the aborts go out.
  assign lane_ready = abort_request_q | (~fifo_empty_i & lane_rst_ni);
  assign grant      = (&lane_ready) ? ~last_q : lane_ready[1];

  // Split the turn into a pop or an abort
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign abort[lane] = (grant == lane) &&  abort_request_q[lane];
    assign pop[lane]   = (grant == lane) && !abort_request_q[lane] && lane_ready[lane];
  end

  // Remember the lane served last
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      last_q <= 1'b0;
    end else if (|lane_ready) begin
      last_q <= grant;
    end
  end

  assign fifo_pop_o = pop;

  // A turn in this cycle means a valid S0 in the next
  assign wake_o = |lane_ready;

  // Latch an abort request at each assertion of a lane reset, so that a
  // reset shorter than its four aborts is not lost.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      lane_run_q      <= '0;
      abort_request_q <= '0;
      abort_index_q   <= '0;
    end else begin
      lane_run_q <= lane_rst_ni;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_run_q[lane] && !lane_rst_ni[lane]) begin
          abort_request_q[lane] <= 1'b1;
          abort_index_q[lane]   <= 2'd0;
        end else if (abort[lane]) begin
          abort_request_q[lane] <= abort_index_q[lane] != 2'd3;
          abort_index_q[lane]   <= abort_index_q[lane] + 2'd1;
        end
      end
    end
  end

  logic valid_q;
  logic abort_q;

  // Register the S0 valid and abort
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      valid_q <= |lane_ready;
      abort_q <= |abort;
    end
  end

  logic stage_clk;
  logic stage_en;

  // Clock the S0 fields only while a lane has a word or an abort
  assign stage_en = (|abort_request_q) | ~fifo_empty_i[0] | ~fifo_empty_i[1];

  ufr_clock_gate u_stage_gate (
    .clk_i     (clk_i),
    .en_i      (stage_en),
    .test_en_i (scan_en_i),
    .gclk_o    (stage_clk)
  );

  logic        word_select;
  logic [70:0] word;
  logic [2:0]  port_q;
  logic [4:0]  flags_q;
  logic [63:0] payload_q;

  // Select the word with fewer levels than grant, because the select drives
  // 71 muxes. It equals grant in every cycle that pops a lane.
  assign word_select = (~fifo_empty_i[0] & lane_rst_ni[0])
                     ? (~fifo_empty_i[1] & lane_rst_ni[1] & ~last_q)
                     : 1'b1;
  assign word        = word_select ? fifo1_word_i : fifo0_word_i;

  // Register the S0 fields. An abort carries only its port.
  always_ff @(posedge stage_clk) begin
    if (|abort) begin
      port_q  <= {grant, abort_index_q[grant]};
      flags_q <= '0;
    end else begin
      port_q  <= {word_select, word[67:66]};
      flags_q <= {word[70:68], word[65:64]};
    end
    payload_q <= word[63:0];
  end

  assign s0_valid_o     = valid_q;
  assign s0_abort_o     = abort_q;
  assign s0_port_o      = port_q;
  assign s0_burst_end_o = flags_q[4];
  assign s0_uncorr_o    = flags_q[3];
  assign s0_cw_start_o  = flags_q[2];
  assign s0_header_o    = flags_q[1:0];
  assign s0_payload_o   = payload_q;

endmodule
