// Output FIFO and stream registers

module ufr_out_fifo (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         beat_valid_i,
  input  logic [127:0] beat_data_i,
  input  logic         beat_sop_i,
  input  logic         beat_eop_i,
  input  logic [3:0]   beat_empty_i,
  input  logic [2:0]   beat_port_i,
  input  logic [15:0]  beat_llid_i,
  input  logic [7:0]   beat_queue_i,
  input  logic [3:0]   beat_status_i,
  input  logic [31:0]  beat_time_i,
  output logic [2:0]   used_o,
  output logic         pb_valid_o,
  input  logic         pb_ready_i,
  output logic [127:0] pb_data_o,
  output logic         pb_sop_o,
  output logic         pb_eop_o,
  output logic [3:0]   pb_empty_o,
  output logic [2:0]   pb_port_o,
  output logic [15:0]  pb_llid_o,
  output logic [7:0]   pb_queue_o,
  output logic [3:0]   pb_status_o,
  output logic [31:0]  pb_time_o,
  input  logic         scan_en_i
);

  localparam int Width = 191;
  localparam int Depth = 4;

  logic [Width-1:0]            beat;
  logic [5:0]                  beat_frame;
  logic [Depth-1:0]            wr_hot_q;
  logic [Depth-1:0]            rd_hot_q;
  logic [2:0]                  count_q;
  logic                        filled_q;
  logic [Depth-1:0][Width-1:0] entry;
  logic [Depth-1:0][5:0]       entry_frame;
  logic [Width-1:0]            head;
  logic [5:0]                  head_frame;
  logic                        head_valid;
  logic                        load;
  logic                        pop;
  logic [2:0]                  count_stay;
  logic [2:0]                  count_pop;

  // Pack the beat
  //
  // sop, eop and empty travel apart from the data so that the stream
  // register can keep them under reset.
  assign beat       = {beat_data_i, beat_port_i, beat_llid_i, beat_queue_i, beat_status_i, beat_time_i};
  assign beat_frame = {beat_sop_i, beat_eop_i, beat_empty_i};

  // Write every beat into the next entry
  for (genvar index = 0; index < Depth; index++) begin : g_entry
    logic             entry_clk;
    logic [Width-1:0] beat_q;
    logic [5:0]       frame_q;

    ufr_clock_gate u_entry_gate (
      .clk_i     (clk_i),
      .en_i      (beat_valid_i & wr_hot_q[index]),
      .test_en_i (scan_en_i),
      .gclk_o    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q  <= beat;
      frame_q <= beat_frame;
    end

    assign entry[index]       = beat_q;
    assign entry_frame[index] = frame_q;
  end

  // Select the head
  //
  // An empty store passes the arriving beat straight on, so a beat can
  // reach the stream register in the cycle that it arrives.
  always_comb begin
    head       = '0;
    head_frame = '0;
    for (int index = 0; index < Depth; index++) begin
      head       = head | (entry[index] & {Width{rd_hot_q[index]}});
      head_frame = head_frame | (entry_frame[index] & {6{rd_hot_q[index]}});
    end
    if (!filled_q) begin
      head       = beat;
      head_frame = beat_frame;
    end
  end

  assign head_valid = filled_q | beat_valid_i;

  // Take the ready only into the stream register and the read side
  //
  // Both outcomes of the count are formed from registered state, so the
  // ready, which arrives late, only selects between them.
  assign load       = !pb_valid_o | pb_ready_i;
  assign pop        = load & head_valid;
  assign count_stay = count_q + {2'b0, beat_valid_i};
  assign count_pop  = count_stay - 3'd1;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      wr_hot_q <= Depth'(1);
      rd_hot_q <= Depth'(1);
      count_q  <= '0;
      filled_q <= 1'b0;
    end else begin
      if (beat_valid_i) begin
        wr_hot_q <= {wr_hot_q[Depth-2:0], wr_hot_q[Depth-1]};
      end
      if (pop) begin
        rd_hot_q <= {rd_hot_q[Depth-2:0], rd_hot_q[Depth-1]};
        count_q  <= count_pop;
        filled_q <= count_pop != 3'd0;
      end else begin
        count_q  <= count_stay;
        filled_q <= count_stay != 3'd0;
      end
    end
  end

  // Count stored beats for the drain's read credit
  assign used_o = count_q + {2'b0, pb_valid_o};

  // Load the stream register
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pb_valid_o <= 1'b0;
      pb_sop_o   <= 1'b0;
      pb_eop_o   <= 1'b0;
      pb_empty_o <= '0;
    end else if (load) begin
      pb_valid_o <= head_valid;
      if (head_valid) begin
        {pb_sop_o, pb_eop_o, pb_empty_o} <= head_frame;
      end
    end
  end

  logic stream_clk;

  ufr_clock_gate u_stream_gate (
    .clk_i     (clk_i),
    .en_i      (filled_q | beat_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (pop) begin
      {pb_data_o, pb_port_o, pb_llid_o, pb_queue_o, pb_status_o, pb_time_o} <= head;
    end
  end

  // Never write a full store
  assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1) !(beat_valid_i) || (count_q != 3'(Depth)));

endmodule
