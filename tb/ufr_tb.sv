// Frame reassembly testbench

module ufr_tb;

  import ufr_ref_pkg::*;
  import ufr_traffic_pkg::*;

  // Clocks and resets
  realtime     core_period = 0.709;
  realtime     core_high = 0.354;
  realtime     core_low = 0.355;
  realtime     lane_half[2] = '{0.8, 0.8};
  realtime     lane_offset[2] = '{0.2371, 0.5913};
  realtime     lane_shift[2] = '{0.0, 0.0};
  realtime     lane_rise[2] = '{0.0, 0.0};
  bit          lane_locked[2] = '{0, 0};
  bit          clocks_go = 0;
  realtime     core_edge = 0;
  logic        clk_core = 0;
  logic        clk_ctrl = 0;
  logic [1:0]  lane_clk = '0;
  logic        rst_core_n = 0;
  logic        rst_ctrl_n = 0;
  logic [1:0]  rst_lane_n = '0;

  // Lane pins
  logic [35:0] lane_pins[2] = '{36'h0, 36'h0};

  // Stream and time pins
  logic        pb_ready = 0;
  logic [31:0] mpcp_time = '0;

  // AXI4-Lite master
  logic        axi_awvalid = 0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bready = 1;
  logic        axi_arvalid = 0;
  logic [11:0] axi_araddr = '0;
  logic        axi_rready = 1;

  // Outputs
  logic         s_axil_awready_o;
  logic         s_axil_wready_o;
  logic         s_axil_bvalid_o;
  logic [1:0]   s_axil_bresp_o;
  logic         s_axil_arready_o;
  logic         s_axil_rvalid_o;
  logic [31:0]  s_axil_rdata_o;
  logic [1:0]   s_axil_rresp_o;
  logic         irq_o;
  logic         pb_valid_o;
  logic [127:0] pb_data_o;
  logic         pb_sop_o;
  logic         pb_eop_o;
  logic [3:0]   pb_empty_o;
  logic [2:0]   pb_port_o;
  logic [15:0]  pb_llid_o;
  logic [7:0]   pb_queue_o;
  logic [3:0]   pb_status_o;
  logic [31:0]  pb_time_o;
  logic [15:0]  scan_out_o;

  ufr dut (
    .clk_core_i       (clk_core),
    .rst_core_ni      (rst_core_n),
    .clk_ctrl_i       (clk_ctrl),
    .rst_ctrl_ni      (rst_ctrl_n),
    .s_axil_awvalid_i (axi_awvalid),
    .s_axil_awready_o (s_axil_awready_o),
    .s_axil_awaddr_i  (axi_awaddr),
    .s_axil_awprot_i  (3'b000),
    .s_axil_wvalid_i  (axi_wvalid),
    .s_axil_wready_o  (s_axil_wready_o),
    .s_axil_wdata_i   (axi_wdata),
    .s_axil_wstrb_i   (axi_wstrb),
    .s_axil_bvalid_o  (s_axil_bvalid_o),
    .s_axil_bready_i  (axi_bready),
    .s_axil_bresp_o   (s_axil_bresp_o),
    .s_axil_arvalid_i (axi_arvalid),
    .s_axil_arready_o (s_axil_arready_o),
    .s_axil_araddr_i  (axi_araddr),
    .s_axil_arprot_i  (3'b000),
    .s_axil_rvalid_o  (s_axil_rvalid_o),
    .s_axil_rready_i  (axi_rready),
    .s_axil_rdata_o   (s_axil_rdata_o),
    .s_axil_rresp_o   (s_axil_rresp_o),
    .irq_o            (irq_o),
    .mpcp_time_i      (mpcp_time),
    .lane0_clk_i      (lane_clk[0]),
    .rst_lane0_ni     (rst_lane_n[0]),
    .lane0_data_i     (lane_pins[0]),
    .lane1_clk_i      (lane_clk[1]),
    .rst_lane1_ni     (rst_lane_n[1]),
    .lane1_data_i     (lane_pins[1]),
    .pb_valid_o       (pb_valid_o),
    .pb_ready_i       (pb_ready),
    .pb_data_o        (pb_data_o),
    .pb_sop_o         (pb_sop_o),
    .pb_eop_o         (pb_eop_o),
    .pb_empty_o       (pb_empty_o),
    .pb_port_o        (pb_port_o),
    .pb_llid_o        (pb_llid_o),
    .pb_queue_o       (pb_queue_o),
    .pb_status_o      (pb_status_o),
    .pb_time_o        (pb_time_o),
    .scan_en_i        (1'b0),
    .scan_mode_i      (1'b0),
    .scan_in_i        (16'h0000),
    .scan_out_o       (scan_out_o)
  );

  // Model and traffic
  ufr_model       model;
  ufr_port_source sources[PORTS];
  string          test_name = "";

  // Toggle the control clock on core rising edges
  initial begin
    wait (clocks_go);
    #(1.0);
    forever begin
      clk_core = 1;
      core_edge = $realtime;
      clk_ctrl = ~clk_ctrl;
      #(core_high);
      clk_core = 0;
      #(core_low);
    end
  end

  // Run lane clocks from their own phases
  // A lane_shift set by a test stretches the half period that starts at the lane's next edge, once.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_clock
    initial begin
      realtime span;
      wait (clocks_go);
      #(lane_offset[lane]);
      forever begin

        // Follow the core clock edge for edge while locked
        // The delays match the core clock's own, so both clocks change in one time step and no edge is awaited.
        if (lane_locked[lane]) begin
          @(posedge clk_core);
          while (lane_locked[lane]) begin
            lane_clk[lane] = 1;
            lane_rise[lane] = $realtime;
            #(core_high);
            lane_clk[lane] = 0;
            #(core_low);
          end
        end

        lane_clk[lane] = ~lane_clk[lane];
        if (lane_clk[lane]) lane_rise[lane] = $realtime;
        span = lane_half[lane] + lane_shift[lane];
        lane_shift[lane] = 0;
        #(span);
      end
    end
  end

  // Count core cycles and drive MPCP time
  longint      core_cycles = 0;
  logic [31:0] mpcp_base = '0;
  bit          mpcp_per_cycle = 1;
  bit          mpcp_hold = 0;
  int          time_window = 24;

  function automatic logic [31:0] mpcp_value(longint cycle);
    if (mpcp_hold) return mpcp_base;
    if (mpcp_per_cycle) return mpcp_base + 32'(cycle);
    return mpcp_base + 32'($rtoi(real'(cycle) * core_period / 16.0));
  endfunction

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  always @(negedge clk_core) mpcp_time <= mpcp_value(core_cycles);

  // Lane scheduler state
  lane_word_t lane_raw[2][$];
  bit         schedule_on[2] = '{0, 0};
  bit         lane_intake[2] = '{1, 1};
  bit         lane_direct[2] = '{0, 0};
  bit         lane_garbage = 1;
  bit         schedule_cyclic = 0;
  int         gap_percent = 0;
  int         run_max = 6;
  int         backlog_percent = 0;
  int         run_port[2] = '{0, 4};
  int         run_left[2] = '{0, 0};
  bit         counting = 0;
  longint     window_words = 0;
  longint     lane_words[2] = '{0, 0};
  realtime    word_time[2] = '{0.0, 0.0};
  int         uncertain_words[2] = '{0, 0};
  realtime    marker_until[2] = '{0.0, 0.0};
  int         repeat_left[2] = '{0, 0};
  lane_word_t repeat_word[2];

  function automatic lane_word_t idle_word();
    lane_word_t word;
    word = '0;
    if (lane_garbage) begin
      word = {$urandom, $urandom, $urandom};
      word.valid = 0;
    end
    return word;
  endfunction

  function automatic int pick_run();
    if (backlog_percent > 0 && $urandom_range(99) < backlog_percent) return $urandom_range(150, 40);
    return $urandom_range(run_max, 1);
  endfunction

  // Mark a codeword start on the lane's first port
  function automatic lane_word_t marker_word();
    lane_word_t word;
    word = '0;
    word.valid = 1;
    word.codeword_start = 1;
    word.header = HDR_CONTROL;
    word.payload = {56'h0, TYPE_IDLE};
    return word;
  endfunction

  // Pick the next lane word
  // A word picked now completes at the pins one and a half half-periods later.
  function automatic lane_word_t next_word(int lane);
    lane_word_t word;
    int         start;
    if (lane_raw[lane].size() > 0) return lane_raw[lane].pop_front();
    if ($realtime + 1.5 * lane_half[lane] < marker_until[lane]) return marker_word();
    if (repeat_left[lane] > 0) begin
      repeat_left[lane]--;
      return repeat_word[lane];
    end
    if (!schedule_on[lane]) return idle_word();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) return idle_word();
    if (run_left[lane] > 0 && sources[run_port[lane]].take(word)) begin
      run_left[lane]--;
      return word;
    end
    start = schedule_cyclic ? (run_port[lane] + 1) % 4 : $urandom_range(3);
    for (int step = 0; step < 4; step++) begin
      int port;
      port = lane * 4 + (start + step) % 4;
      if (sources[port].take(word)) begin
        run_port[lane] = port;
        run_left[lane] = schedule_cyclic ? 0 : pick_run() - 1;
        return word;
      end
    end
    return idle_word();
  endfunction

  // Hand complete lane words to the model
  function automatic void lane_word_done(int lane, lane_word_t word);
    if (!word.valid) return;
    lane_words[lane]++;
    word_time[lane] = $realtime;
    if (counting) window_words++;

    // Count blocks sent during a reset release as maybe unaligned, because the FIFO may still drop them.
    if (uncertain_words[lane] > 0) begin
      uncertain_words[lane]--;
      model.count_high[lane * 4 + int'(word.port)][CNT_UNALIGNED]++;
      return;
    end
    if (lane_intake[lane]) begin
      model.lane_word(lane, word, $realtime, mpcp_value(core_cycles - 1), mpcp_value(core_cycles + time_window));
    end
  endfunction

  // Drive each half midway between lane clock edges
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_driver
    lane_word_t word;
    initial begin
      word = '0;
      wait (clocks_go);
      forever begin
        @(posedge lane_clk[lane]);
        #(lane_half[lane] / 2);
        lane_pins[lane] = word[35:0];
        @(negedge lane_clk[lane]);
        lane_word_done(lane, word);
        #(lane_half[lane] / 2);
        word = next_word(lane);
        lane_pins[lane] = word[71:36];

        // Drive from delays alone during a flood
        // This skips the waits on clock edges, so each word is done a quarter lane period late. Change lane_half only
        // while lane_direct is low.
        while (lane_direct[lane]) begin
          #(lane_locked[lane] ? core_low : lane_half[lane]);
          lane_pins[lane] = word[35:0];
          #(lane_locked[lane] ? core_high : lane_half[lane]);
          lane_word_done(lane, word);
          word = next_word(lane);
          lane_pins[lane] = word[71:36];
        end
      end
    end
  end

  function automatic bit lanes_empty();
    if (lane_raw[0].size() > 0 || lane_raw[1].size() > 0) return 0;
    for (int port = 0; port < PORTS; port++) begin
      if (sources[port].blocks.size() > 0) return 0;
      if (sources[port].refill && sources[port].frames_left != 0) return 0;
    end
    return 1;
  endfunction

  // Choose pb_ready_i
  bit          monitor_on = 0;
  bit          core_in_reset = 0;
  bit          stream_hold = 0;
  bit          ready_pattern = 0;
  int          ready_random = 0;
  int          stall_left = 0;
  bit          beat_stalled = 0;
  int          beat_position = 0;
  int          frames_started = 0;
  int          frame_stall_position = -1;
  int          frame_stall_length = 0;
  bit [49:0]   stall_seen = '0;
  bit          held = 0;
  logic [197:0] held_bits = '0;
  bit          valid_waiting = 0;
  realtime     first_valid = 0;
  realtime     core_release_time = -1.0;

  function automatic bit ready_choice();
    if (stream_hold) return 0;
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (ready_pattern && pb_valid_o === 1'b1 && !beat_stalled) begin
      int position;
      int frame;
      position = (pb_sop_o === 1'b1) ? 0 : beat_position;
      frame = (pb_sop_o === 1'b1) ? frames_started : frames_started - 1;
      beat_stalled = 1;
      if (position == frame % 5) begin
        frame_stall_position = position;
        frame_stall_length = 1 + (frame / 5) % 5;
        stall_left = frame_stall_length - 1;
        return 0;
      end
    end
    if (ready_random > 0 && $urandom_range(99) < ready_random) return 0;
    return 1;
  endfunction

  function automatic void stream_sample(bit ready);
    logic [197:0] bits;
    bits = {pb_valid_o, pb_data_o, pb_sop_o, pb_eop_o, pb_empty_o, pb_port_o, pb_llid_o, pb_queue_o, pb_status_o,
            pb_time_o};
    if (!monitor_on) begin
      held = 0;
      valid_waiting = 0;
      return;
    end
    if (core_in_reset) begin
      if (pb_valid_o !== 1'b0) model.error("stream: pb_valid_o is not low during a core reset");
      held = 0;
      valid_waiting = 0;
      return;
    end
    if ($isunknown(pb_valid_o)) model.error("stream: pb_valid_o is unknown");
    if (pb_valid_o === 1'b1 && core_release_time >= 0 && $realtime < core_release_time + 256 * core_period) begin
      model.error($sformatf("stream: beat %.1f cycles after the core reset ended, before the clear can end",
                            ($realtime - core_release_time) / core_period));
    end
    if (held && bits !== held_bits) model.error("stream: outputs changed while pb_ready_i was low");
    held = 0;
    if (pb_valid_o !== 1'b1) begin
      valid_waiting = 0;
      return;
    end
    if ($isunknown(bits)) model.error("stream: unknown output bits while pb_valid_o is high");
    if (!valid_waiting) begin
      first_valid = $realtime;
      valid_waiting = 1;
    end
    if (!ready) begin
      held = 1;
      held_bits = bits;
      return;
    end

    // Check the beat taken at the next edge
    model.stream_beat($realtime, first_valid, pb_data_o, pb_sop_o, pb_eop_o, pb_empty_o, pb_port_o, pb_llid_o,
                      pb_queue_o, pb_status_o, pb_time_o);
    valid_waiting = 0;
    beat_stalled = 0;
    if (pb_sop_o === 1'b1) begin
      frames_started++;
      beat_position = 0;
    end
    beat_position++;
    if (pb_eop_o === 1'b1) begin
      if (frame_stall_position >= 0 && beat_position >= 4 && beat_position <= 5) begin
        stall_seen[25 * (beat_position - 4) + 5 * frame_stall_position + frame_stall_length - 1] = 1;
      end
      frame_stall_position = -1;
      beat_position = 0;
    end
  endfunction

  always @(negedge clk_core) begin
    bit ready;
    if (clocks_go) begin
      ready = ready_choice();
      stream_sample(ready);
      pb_ready <= ready;
      if (!ready) model.last_ready_low = $realtime;
    end
  end

  // Record the port of each first beat taken
  bit start_watch = 0;
  int start_ports[$];

  always @(posedge clk_core) begin
    if (start_watch && pb_valid_o === 1'b1 && pb_ready === 1'b1 && pb_sop_o === 1'b1) begin
      start_ports.push_back(int'(pb_port_o));
    end
  end

  // Hold the stream
  task automatic stall_begin();
    stream_hold = 1;
    model.stall_until = 1.0e12;
  endtask

  // Keep ready low for a pipeline depth after telling the model, because blocks judged just before assumed the stall.
  task automatic stall_end();
    model.stall_until = $realtime + PIPE_CYCLES * core_period;
    repeat (PIPE_CYCLES + 2) @(posedge clk_core);
    stream_hold = 0;
  endtask

  // AXI4-Lite master
  realtime     axi_accept_time = 0;
  realtime     axi_response_time = 0;
  int          axi_timeout = 4000;
  bit          axi_abort = 0;
  bit          response_hold = 0;
  int          response_delay = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    int waited;
    response = 2'bxx;
    @(negedge clk_ctrl);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = value;
    axi_wstrb = strobe;
    waited = 0;
    while (!(s_axil_awready_o === 1'b1 && s_axil_wready_o === 1'b1) && !axi_abort) begin
      @(negedge clk_ctrl);
      if (++waited > axi_timeout) begin
        model.error($sformatf("axi: write to %03h not accepted", address));
        axi_abort = 1;
      end
    end
    axi_accept_time = $realtime;
    @(negedge clk_ctrl);
    axi_awvalid = 0;
    axi_wvalid = 0;
    if (axi_abort) return;

    // Wait for the response
    axi_bready = 0;
    waited = 0;
    while ((s_axil_bvalid_o !== 1'b1 || response_hold) && !axi_abort) begin
      @(negedge clk_ctrl);
      if (++waited > axi_timeout) begin
        model.error($sformatf("axi: no response to the write of %03h", address));
        axi_abort = 1;
      end
    end
    if (axi_abort) begin
      axi_bready = 1;
      return;
    end
    repeat (response_delay) @(negedge clk_ctrl);
    response = s_axil_bresp_o;
    axi_bready = 1;
    axi_response_time = $realtime;
    note_access(address, value, strobe, 1);
    @(negedge clk_ctrl);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int waited;
    value = 'x;
    response = 2'bxx;
    @(negedge clk_ctrl);
    axi_arvalid = 1;
    axi_araddr = address;
    waited = 0;
    while (s_axil_arready_o !== 1'b1 && !axi_abort) begin
      @(negedge clk_ctrl);
      if (++waited > axi_timeout) begin
        model.error($sformatf("axi: read of %03h not accepted", address));
        axi_abort = 1;
      end
    end
    axi_accept_time = $realtime;
    @(negedge clk_ctrl);
    axi_arvalid = 0;
    if (axi_abort) return;

    // Wait for the response
    axi_rready = 0;
    waited = 0;
    while ((s_axil_rvalid_o !== 1'b1 || response_hold) && !axi_abort) begin
      @(negedge clk_ctrl);
      if (++waited > axi_timeout) begin
        model.error($sformatf("axi: no response to the read of %03h", address));
        axi_abort = 1;
      end
    end
    if (axi_abort) begin
      axi_rready = 1;
      return;
    end
    repeat (response_delay) @(negedge clk_ctrl);
    value = s_axil_rdata_o;
    response = s_axil_rresp_o;
    axi_rready = 1;
    axi_response_time = $realtime;
    note_access(address, value, 4'h0, 0);
    @(negedge clk_ctrl);
  endtask

  // Check AXI4-Lite responses
  // Sample a quarter core period after the master's edge, so the monitor never races the master.
  bit          axi_check = 0;
  bit          ctrl_in_reset = 0;
  bit          write_owed = 0;
  bit          read_owed = 0;
  bit          b_held = 0;
  bit          r_held = 0;
  logic [33:0] r_held_bits = '0;
  logic [1:0]  b_held_bits = '0;

  always begin
    @(negedge clk_ctrl);
    #(core_period / 4);
    if (axi_check) begin
      if ($isunknown({s_axil_awready_o, s_axil_wready_o, s_axil_arready_o, s_axil_bvalid_o, s_axil_rvalid_o,
                      irq_o})) begin
        model.error("axi: unknown control output");
      end
      if ((core_in_reset || ctrl_in_reset) &&
          (s_axil_awready_o === 1'b1 || s_axil_wready_o === 1'b1 || s_axil_arready_o === 1'b1)) begin
        model.error($sformatf("axi: ready output high during a %s reset", core_in_reset ? "core" : "control"));
      end
      if (axi_awvalid && axi_wvalid && s_axil_awready_o !== s_axil_wready_o) begin
        model.error("axi: awready and wready differ");
      end
      if (ctrl_in_reset) begin
        b_held = 0;
        r_held = 0;
      end
      if (b_held && (s_axil_bvalid_o !== 1'b1 || s_axil_bresp_o !== b_held_bits)) begin
        model.error("axi: write response changed before it was taken");
      end
      if (r_held && (s_axil_rvalid_o !== 1'b1 || {s_axil_rresp_o, s_axil_rdata_o} !== r_held_bits)) begin
        model.error("axi: read response changed before it was taken");
      end
      if (s_axil_bvalid_o === 1'b1 && !write_owed) model.error("axi: write response without a request");
      if (s_axil_rvalid_o === 1'b1 && !read_owed) model.error("axi: read response without a request");
      b_held = s_axil_bvalid_o === 1'b1 && !axi_bready;
      r_held = s_axil_rvalid_o === 1'b1 && !axi_rready;
      b_held_bits = s_axil_bresp_o;
      r_held_bits = {s_axil_rresp_o, s_axil_rdata_o};
      if (s_axil_bvalid_o === 1'b1 && axi_bready) write_owed = 0;
      if (s_axil_rvalid_o === 1'b1 && axi_rready) read_owed = 0;
      if (axi_awvalid && axi_wvalid && s_axil_awready_o === 1'b1 && s_axil_wready_o === 1'b1) write_owed = 1;
      if (axi_arvalid && s_axil_arready_o === 1'b1) read_owed = 1;
    end
  end

  // Register access helpers
  // Track table and counter accesses
  logic [2:0]  table_port = '0;

  function automatic bit table_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == REG_LLID_ENTRY || word == REG_COUNT_FRAMES || word == REG_COUNT_FRAMES_CLEAR;
  endfunction

  function automatic void note_access(logic [11:0] address, logic [31:0] value, logic [3:0] strobe, bit write);
    if (write && {address[11:2], 2'b00} == REG_TABLE_INDEX && strobe == 4'hF) table_port = value[10:8];
    if (table_register(address)) model.table_access(table_port, axi_accept_time, $realtime);
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, 4'hF, response);
    if (response !== 2'b00) model.error($sformatf("axi: write of %08h to %03h answered %b", value, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== 2'b00) model.error($sformatf("axi: read of %03h answered %b", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) model.error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value,
                                                  expected));
  endtask

  task automatic set_enable(logic [7:0] mask);
    reg_write(REG_PORT_ENABLE, {24'h0, mask});
    for (int port = 0; port < PORTS; port++) model.enable[port] = mask[port];
  endtask

  task automatic set_max_length(int length);
    reg_write(REG_MAX_LENGTH, length);
    model.max_length = length;
  endtask

  task automatic table_write(int port, int index, logic [31:0] value);
    logic [1:0] response;
    reg_write(REG_TABLE_INDEX, {21'h0, 3'(port), 8'(index)});
    axi_write(REG_LLID_ENTRY, value, 4'hF, response);
    if (response !== 2'b00) model.error($sformatf("axi: LLID entry write answered %b", response));
    model.table_write(port, index, value, axi_accept_time, axi_response_time);
  endtask

  task automatic read_entry(input int port, input int index, input bit clear, output logic [31:0] frames,
                            output logic [31:0] octets_low, output logic [31:0] octets_high);
    reg_write(REG_TABLE_INDEX, {21'h0, 3'(port), 8'(index)});
    reg_read(clear ? REG_COUNT_FRAMES_CLEAR : REG_COUNT_FRAMES, frames);
    reg_read(REG_COUNT_OCTETS_LO, octets_low);
    reg_read(REG_COUNT_OCTETS_HI, octets_high);
  endtask

  task automatic check_entry(int port, int index, bit clear, string where);
    logic [31:0] frames;
    logic [31:0] octets_low;
    logic [31:0] octets_high;
    read_entry(port, index, clear, frames, octets_low, octets_high);
    model.check_entry(port, index, frames, octets_low, octets_high, clear, where);
  endtask

  task automatic read_port_counters(int port, string where);
    logic [31:0] values[COUNTERS];
    for (int index = 0; index < COUNTERS; index++) reg_read(port_register(port, 12'(4 * index)), values[index]);
    model.check_port_counters(port, values, where);
  endtask

  // Map LLIDs per port
  // Entries 0 to 3 hit, LLID 4 has no entry and LLID 5 finds entry 0 with another tag.
  localparam logic [7:0] MISS_QUEUE = 8'hD0;

  function automatic logic [15:0] llid_of(int port, int index);
    if (index < 4) return {8'(8'h40 + port), 8'(8'h11 * (index + 1) + port)};
    if (index == 4) return {8'(8'h40 + port), 8'(8'hA0 + port)};
    return {8'h7F, 8'(8'h11 + port)};
  endfunction

  function automatic logic [7:0] queue_of(int port, int index);
    return 8'(port * 16 + index + 1);
  endfunction

  function automatic logic [31:0] entry_of(int port, int index);
    return {1'b1, 15'h0, llid_of(port, index)[15:8], queue_of(port, index)};
  endfunction

  task automatic load_tables();
    reg_write(REG_DEFAULT_QUEUE, {24'h0, MISS_QUEUE});
    model.default_queue = MISS_QUEUE;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 4; index++) table_write(port, llid_of(port, index)[7:0], entry_of(port, index));
    end
  endtask

  function automatic void mixed_llids(int port);
    sources[port].llids = {};
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++) sources[port].llids.push_back(llid_of(port, index));
    end
    sources[port].llids.push_back(llid_of(port, 4));
    sources[port].llids.push_back(llid_of(port, 5));
  endfunction

  // Bring up the block
  task automatic release_resets();
    repeat (16) @(posedge clk_core);
    rst_core_n = 1;
    core_release_time = $realtime;
    #(0.31);
    rst_ctrl_n = 1;
    #(0.23);
    rst_lane_n[0] = 1;
    #(0.41);
    rst_lane_n[1] = 1;
    repeat (4) @(posedge clk_core);
    axi_check = 1;
    monitor_on = 1;
  endtask

  task automatic wait_clear();
    logic [31:0] value;
    int          polls;
    polls = 0;
    value = 32'h1;
    while (value[0] === 1'b1 || $isunknown(value)) begin
      reg_read(REG_STATUS, value);
      if (++polls > 200) begin
        model.error("clear engine: STATUS never shows the clear ended");
        break;
      end
    end
    model.irq_must[IRQ_CLEAR] = 1;
    model.latency_after = $realtime;
  endtask

  task automatic start_up();
    release_resets();
    wait_clear();
    $display("%s: out of reset, clear done at %0.0f ns", test_name, $realtime);
  endtask

  task automatic configure(logic [7:0] mask);
    load_tables();
    for (int port = 0; port < PORTS; port++) mixed_llids(port);
    set_enable(mask);
    $display("%s: tables loaded, ports %02h enabled at %0.0f ns", test_name, mask, $realtime);
  endtask

  // Traffic helpers
  task automatic traffic(bit on);
    for (int port = 0; port < PORTS; port++) sources[port].refill = on;
    schedule_on[0] = 1;
    schedule_on[1] = 1;
  endtask

  task automatic wait_ns(realtime span);
    #(span);
  endtask

  task automatic wait_sent(int port);
    int waited;
    waited = 0;
    while (sources[port].blocks.size() > 0) begin
      @(posedge clk_core);
      if (++waited > 400000) begin
        model.error($sformatf("port %0d blocks were never sent", port));
        break;
      end
    end
    repeat (2 * PIPE_CYCLES) @(posedge clk_core);
  endtask

  // Wait for lanes and stream to drain
  task automatic wait_quiet();
    int quiet;
    int waited;
    waited = 0;
    while (!lanes_empty()) begin
      @(posedge clk_core);
      if (++waited > 400000) begin
        model.error("lanes never emptied");
        break;
      end
    end
    repeat (2 * PIPE_CYCLES) @(posedge clk_core);
    quiet = 0;
    waited = 0;
    while (quiet < 200) begin
      @(negedge clk_core);
      if (pb_valid_o === 1'b1 || model.certain_pending()) quiet = 0;
      else quiet++;
      if (++waited > 60000) begin
        model.error("stream never drained");
        break;
      end
    end
  endtask

  logic [31:0] overflow_expected = '0;

  // Check counters and registers at the end
  task automatic final_checks();
    logic [31:0] value;
    wait_quiet();
    model.settle();
    $display("%s: final register checks at %0.0f ns", test_name, $realtime);
    for (int port = 0; port < PORTS; port++) begin
      read_port_counters(port, {test_name, " end"});
      reg_expect(port_register(port, REG_FREE_WORDS), 32'd256, {test_name, " FREE_WORDS"});
      reg_expect(port_register(port, REG_QUEUE_LEVEL), 32'd0, {test_name, " QUEUE_LEVEL"});
    end
    reg_read(REG_LANE_OVERFLOW, value);
    if (value !== overflow_expected) begin
      model.error($sformatf("%s: LANE_OVERFLOW %08h, expected %08h", test_name, value, overflow_expected));
    end
    reg_read(REG_IRQ_STATUS, value);
    model.check_irq(value, {test_name, " end"});
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 4; index++) check_entry(port, llid_of(port, index)[7:0], 0, {test_name, " end"});
    end
  endtask

  task automatic finish_run();
    $display("%s: %0d frames delivered, %0d dropped (%0d of them unpredictable drops), %0d frames timed",
             test_name, model.frames_delivered, model.frames_dropped, model.frames_unknown_dropped,
             model.latency_frames);
    if (model.latency_frames > 0) $display("%s: worst latency %.1f core cycles", test_name, model.latency_worst);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors, first: %s", test_name, model.errors, model.first_error);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Shared handshake with forked accesses
  bit          fork_done = 0;
  logic [1:0]  fork_response = '0;
  logic [31:0] fork_value = '0;

  // Run both lanes at peak rate
  task automatic test_sustained();
    realtime window_start;
    realtime window_end;
    real     cycles;
    real     load;
    mpcp_per_cycle = 0;
    mpcp_base = 32'h0001_0000;
    start_up();
    configure(8'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h0C);
    backlog_percent = 20;
    run_max = 6;
    traffic(1);
    $display("sustained: both lanes at their peak rate from %0.0f ns", $realtime);
    wait_ns(1500.0);
    window_words = 0;
    counting = 1;
    window_start = $realtime;
    for (int step = 1; step <= 5; step++) begin
      wait_ns(2000.0);
      $display("sustained: %0d ns into the window, %0d frames delivered", 2000 * step, model.frames_delivered);
    end
    counting = 0;
    window_end = $realtime;
    cycles = (window_end - window_start) / core_period;
    load = 100.0 * real'(window_words) / cycles;
    traffic(0);
    final_checks();
    $display("sustained: %0d lane words in %.0f core cycles, window %.0f to %.0f ns", window_words, cycles,
             window_start, window_end);
    $display("FIGURE window_start_ns %.0f", window_start);
    $display("FIGURE window_end_ns %.0f", window_end);
    $display("FIGURE core_load_pct %.1f", load);
  endtask

  // Run lane clocks without blocks
  task automatic test_idle();
    realtime window_start;
    realtime window_end;
    mpcp_per_cycle = 0;
    lane_garbage = 0;
    start_up();
    configure(8'hFF);
    window_start = $realtime;
    $display("idle: lanes without blocks from %0.0f ns", $realtime);
    wait_ns(4000.0);
    window_end = $realtime;
    final_checks();
    $display("FIGURE window_start_ns %.0f", window_start);
    $display("FIGURE window_end_ns %.0f", window_end);
  endtask

  // Check FREE_WORDS against the model's bounds
  task automatic free_words_check(int port, string what);
    logic [31:0] value;
    int          low;
    int          high;
    model.bank_bounds(port, $realtime, low, high);
    reg_read(port_register(port, REG_FREE_WORDS), value);
    if (value > BANK_WORDS - low || value < BANK_WORDS - high) begin
      model.error($sformatf("%s: port %0d FREE_WORDS %0d, expected %0d to %0d", what, port, value, BANK_WORDS - high,
                            BANK_WORDS - low));
    end
  endtask

  // Send a port's blocks in one lane cycle of four
  function automatic void full_rate(int port);
    lane_word_t word;
    while (sources[port].take(word)) begin
      lane_raw[port / 4].push_back(word);
      repeat (3) lane_raw[port / 4].push_back(idle_word());
    end
  endfunction

  // Drain one case and check its port
  task automatic case_done(int port, string name);
    string counts;
    wait_quiet();
    model.settle();
    counts = model.count_summary(port);
    read_port_counters(port, name);
    $display("errors: %s on port %0d (%s) checked at %0.0f ns", name, port, counts, $realtime);
  endtask

  // Cause every drop
  task automatic test_errors();
    ufr_port_source source;
    octets_t        octets;
    logic [31:0]    value;
    int             rounds;
    int             seen;
    int             delivered;
    start_up();
    configure(8'hFF);
    traffic(0);

    // Send unaligned blocks after reset
    source = sources[5];
    source.cw_index = 20;
    source.add_idle(7);
    void'(source.add_frame(64, llid_of(5, 0), KIND_UNICAST, 0, 1));
    case_done(5, "unaligned blocks after reset");

    // Corrupt codewords inside and at a start
    source = sources[0];
    octets = source.new_frame(300, KIND_UNICAST, 0);
    source.add_start(llid_of(0, 0));
    source.add_data(octets, 0);
    source.mark_next_uncorrectable();
    for (int block = 1; block < 37; block++) source.add_data(octets, 8 * block);
    source.add_terminate(octets);
    source.pad_codeword();
    void'(source.add_frame(64, llid_of(0, 1), KIND_GROUP, 0, 0));
    source.pad_codeword();
    source.mark_next_uncorrectable();
    void'(source.add_frame(64, llid_of(0, 2), KIND_UNICAST, 0, 0));
    source.pad_codeword();
    void'(source.add_frame(70, llid_of(0, 3), KIND_UNICAST, 0, 1));
    case_done(0, "uncorrectable codewords");

    // Send a bad FCS
    source = sources[1];
    void'(source.add_frame(100, llid_of(1, 0), KIND_UNICAST, 1, 0));
    source.add_idle(1);
    void'(source.add_frame(64, llid_of(1, 1), KIND_CONTROL, 0, 1));
    case_done(1, "FCS error");

    // Send runts
    void'(source.add_frame(60, llid_of(1, 2), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(63, llid_of(1, 2), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(64, llid_of(1, 3), KIND_VLAN, 0, 1));
    case_done(1, "runt frames");

    // Send oversize frames at two limits
    source = sources[2];
    void'(source.add_frame(2001, llid_of(2, 0), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(2000, llid_of(2, 1), KIND_UNICAST, 0, 1));
    case_done(2, "oversize at 2000");
    set_max_length(100);
    void'(source.add_frame(100, llid_of(2, 2), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(101, llid_of(2, 2), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(120, llid_of(2, 3), KIND_UNICAST, 0, 1));
    case_done(2, "oversize at 100");
    set_max_length(DEFAULT_MAX_LENGTH);

    // Start a codeword early
    void'(source.add_frame(70, llid_of(2, 0), KIND_UNICAST, 0, 0));
    octets = source.new_frame(200, KIND_UNICAST, 0);
    source.add_start(llid_of(2, 1));
    for (int block = 0; block < 6; block++) source.add_data(octets, 8 * block);
    source.early_codeword_start();
    source.add_idle(1);
    void'(source.add_frame(80, llid_of(2, 2), KIND_UNICAST, 0, 1));
    case_done(2, "early codeword start");

    // Leave out a codeword start
    source = sources[3];
    source.add_idle(20);
    octets = source.new_frame(100, KIND_UNICAST, 0);
    source.add_start(llid_of(3, 0));
    for (int block = 0; block < 6; block++) source.add_data(octets, 8 * block);
    source.missing_codeword_start();
    for (int block = 6; block < 12; block++) source.add_data(octets, 8 * block);
    source.add_terminate(octets);
    source.pad_codeword();
    void'(source.add_frame(64, llid_of(3, 1), KIND_UNICAST, 0, 1));
    case_done(3, "missing codeword start");

    // Leave out a codeword start on every port
    // The block after index 26 and all blocks up to the next codeword start, a whole frame among them, are discarded
    // and counted.
    for (int port = 0; port < PORTS; port++) begin
      source = sources[port];
      source.add_idle(CODEWORD_BLOCKS);
      source.missing_codeword_start();
      void'(source.add_frame(64, llid_of(port, 0), KIND_UNICAST, 0, 0));
      source.pad_codeword();
      void'(source.add_frame(64, llid_of(port, 1), KIND_UNICAST, 0, 1));
    end
    wait_quiet();
    model.settle();
    for (int port = 0; port < PORTS; port++) read_port_counters(port, "missing codeword start on every port");
    $display("errors: missing codeword start on every port checked at %0.0f ns", $realtime);

    // End a burst inside a frame
    source = sources[4];
    octets = source.new_frame(200, KIND_UNICAST, 0);
    source.add_start(llid_of(4, 0));
    for (int block = 0; block < 5; block++) source.add_data(octets, 8 * block);
    source.end_burst();
    void'(source.add_frame(64, llid_of(4, 1), KIND_UNICAST, 0, 1));
    case_done(4, "burst end inside a frame");

    // Start a frame inside a frame
    source = sources[6];
    octets = source.new_frame(200, KIND_UNICAST, 0);
    source.add_start(llid_of(6, 0));
    for (int block = 0; block < 5; block++) source.add_data(octets, 8 * block);
    void'(source.add_frame(90, llid_of(6, 1), KIND_GROUP, 0, 1));
    case_done(6, "start inside a frame");

    // Put error blocks inside frames
    source = sources[7];
    for (int variant = 0; variant < 3; variant++) begin
      octets = source.new_frame(150, KIND_UNICAST, 0);
      source.add_start(llid_of(7, variant));
      for (int block = 0; block < 4; block++) source.add_data(octets, 8 * block);
      if (variant == 0) source.add_error_block();
      if (variant == 1) source.add_bad_header();
      if (variant == 2) source.add_ordered_set();
      for (int block = 4; block < 18; block++) source.add_data(octets, 8 * block);
      source.add_terminate(octets);
      source.add_idle(1);
      void'(source.add_frame(64, llid_of(7, 3), KIND_UNICAST, 0, 0));
      source.add_idle(1);
    end
    source.end_burst();
    case_done(7, "error blocks inside frames");

    // Put an idle inside a frame
    source = sources[4];
    octets = source.new_frame(120, KIND_UNICAST, 0);
    source.add_start(llid_of(4, 2));
    for (int block = 0; block < 3; block++) source.add_data(octets, 8 * block);
    source.add_idle(1);
    for (int block = 3; block < 15; block++) source.add_data(octets, 8 * block);
    source.add_terminate(octets);
    source.add_idle(1);
    void'(source.add_frame(64, llid_of(4, 3), KIND_UNICAST, 0, 1));
    case_done(4, "idle inside a frame");

    // Flag a single block of a codeword on every port
    // Only the flagged block carries the bit, so the port itself must mark the rest of the codeword.
    for (int port = 0; port < PORTS; port++) begin
      source = sources[port];
      source.pad_codeword();
      void'(source.add_frame(64, llid_of(port, 0), KIND_UNICAST, 0, 0));
      source.add_idle(1);
      source.mark_block_uncorrectable();
      source.add_idle(1);
      void'(source.add_frame(64, llid_of(port, 1), KIND_UNICAST, 0, 0));
      source.pad_codeword();
      void'(source.add_frame(64, llid_of(port, 2), KIND_UNICAST, 0, 0));
      source.add_idle(1);
      octets = source.new_frame(72, KIND_UNICAST, 0);
      source.add_start(llid_of(port, 3));
      for (int block = 0; block < 9; block++) begin
        if (block == 3) source.mark_block_uncorrectable();
        source.add_data(octets, 8 * block);
      end
      source.add_terminate(octets);
      source.add_idle(1);
      source.early_codeword_start();
      void'(source.add_frame(64, llid_of(port, 0), KIND_GROUP, 0, 1));
    end
    wait_quiet();
    model.settle();
    for (int port = 0; port < PORTS; port++) read_port_counters(port, "one flagged block");
    $display("errors: one flagged block per codeword on every port checked at %0.0f ns", $realtime);

    // Cut frames back to back on every port
    // Each port sends a frame cut by a good one, three starts in a row, an overlong frame without a terminate cut by a
    // good one, and two good frames with no idle between them.
    set_max_length(100);
    for (int port = 0; port < PORTS; port++) begin
      source = sources[port];
      octets = source.new_frame(200, KIND_UNICAST, 0);
      source.add_start(llid_of(port, 0));
      for (int block = 0; block < 3; block++) source.add_data(octets, 8 * block);
      void'(source.add_frame(64, llid_of(port, 1), KIND_UNICAST, 0, 0));
      source.add_idle(1);
      for (int frame = 0; frame < 2; frame++) begin
        octets = source.new_frame(200, KIND_UNICAST, 0);
        source.add_start(llid_of(port, frame));
        for (int block = 0; block < 2; block++) source.add_data(octets, 8 * block);
      end
      void'(source.add_frame(64, llid_of(port, 2), KIND_VLAN, 0, 0));
      source.add_idle(1);
      octets = source.new_frame(200, KIND_UNICAST, 0);
      source.add_start(llid_of(port, 3));
      for (int block = 0; block < 15; block++) source.add_data(octets, 8 * block);
      void'(source.add_frame(64, llid_of(port, 3), KIND_UNICAST, 0, 0));
      void'(source.add_frame(64, llid_of(port, 0), KIND_UNICAST, 0, 0));
      void'(source.add_frame(64, llid_of(port, 1), KIND_CONTROL, 0, 1));
    end
    wait_quiet();
    model.settle();
    for (int port = 0; port < PORTS; port++) begin
      read_port_counters(port, "cuts back to back");
      reg_expect(port_register(port, REG_FREE_WORDS), 32'd256, "cuts back to back: FREE_WORDS");
    end
    set_max_length(DEFAULT_MAX_LENGTH);
    $display("errors: cuts, overlong cut and back-to-back frames on every port checked at %0.0f ns", $realtime);

    // Disable the port at the start
    set_enable(8'hDF);
    source = sources[5];
    void'(source.add_frame(64, llid_of(5, 1), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    wait_sent(5);
    set_enable(8'hFF);
    void'(source.add_frame(64, llid_of(5, 2), KIND_UNICAST, 0, 1));
    case_done(5, "port disabled at the start");

    // Disable the port inside a frame
    source = sources[6];
    octets = source.new_frame(300, KIND_UNICAST, 0);
    source.add_start(llid_of(6, 2));
    for (int block = 0; block < 10; block++) source.add_data(octets, 8 * block);
    wait_sent(6);
    set_enable(8'hBF);
    for (int block = 10; block < 37; block++) source.add_data(octets, 8 * block);
    source.add_terminate(octets);
    source.add_idle(1);
    wait_sent(6);
    set_enable(8'hFF);
    void'(source.add_frame(64, llid_of(6, 3), KIND_UNICAST, 0, 1));
    case_done(6, "port disabled inside a frame");

    // Cut a frame with a block that its own state would drop
    // The open frame must count as cut whatever the enable or codeword state of the block that cuts it. Overruns start
    // the frame at index 21, so the block after its fifth data block lies past index 26, and an overrun start is
    // discarded without being refused.
    source = sources[2];
    for (int variant = 0; variant < 7; variant++) begin
      string name;
      bit    disabled;
      disabled = variant inside {0, 2, 4, 6};
      source.pad_to((variant inside {2, 3, 6}) ? 21 : 0);
      octets = source.add_open_frame(llid_of(2, variant % 4), 5);
      if (disabled) begin
        wait_sent(2);
        set_enable(8'hFB);
      end
      case (variant)
        0: begin
          name = "start cuts a frame on a disabled port";
          source.add_start(llid_of(2, 1));
          source.add_idle(1);
        end
        1: begin
          name = "uncorrectable codeword start cuts a frame";
          source.mark_next_uncorrectable();
          source.early_codeword_start();
          source.add_start(llid_of(2, 2));
          source.pad_codeword();
        end
        2: begin
          name = "overrun cuts a frame on a disabled port";
          source.missing_codeword_start();
          source.add_data(octets, 40);
          source.early_codeword_start();
        end
        3: begin
          name = "uncorrectable overrun cuts a frame";
          source.missing_codeword_start();
          source.mark_block_uncorrectable();
          source.add_data(octets, 40);
          source.early_codeword_start();
        end
        4: begin
          name = "early codeword start cuts a frame on a disabled port";
          source.early_codeword_start();
          source.add_data(octets, 40);
          source.add_idle(1);
        end
        5: begin
          name = "early uncorrectable codeword cuts a frame";
          source.mark_next_uncorrectable();
          source.early_codeword_start();
          source.add_data(octets, 40);
          source.pad_codeword();
        end
        default: begin
          name = "uncorrectable overrun start cuts a frame on a disabled port";
          source.missing_codeword_start();
          source.mark_block_uncorrectable();
          source.add_start(llid_of(2, 0));
          source.early_codeword_start();
        end
      endcase
      if (disabled) begin
        wait_sent(2);
        set_enable(8'hFF);
      end
      void'(source.add_frame(64, llid_of(2, 3), KIND_UNICAST, 0, 1));
      case_done(2, name);
    end

    // End a burst in the block after an open frame
    // The burst end of a data or idle block ranks after the enable and uncorrectable checks of that block.
    for (int variant = 0; variant < 6; variant++) begin
      string name;
      name = (variant < 3) ? "data block" : "idle block";
      octets = source.add_open_frame(llid_of(2, variant % 4), 5);
      if (variant % 3 == 1) begin
        wait_sent(2);
        set_enable(8'hFB);
        name = {name, " with burst end on a disabled port"};
      end else if (variant % 3 == 2) begin
        source.mark_block_uncorrectable();
        name = {name, " with burst end in an uncorrectable codeword"};
      end else begin
        name = {name, " with burst end inside a frame"};
      end
      if (variant < 3) source.add_data(octets, 40);
      else source.add_idle(1);
      source.end_burst();
      if (variant % 3 == 1) begin
        wait_sent(2);
        set_enable(8'hFF);
      end
      void'(source.add_frame(64, llid_of(2, 3), KIND_UNICAST, 0, 1));
      case_done(2, name);
    end

    // Fill the bank of port 3
    // The long frame finds 40 free words and the few that the drain has read ahead, and the short one behind it must
    // fit.
    $display("errors: bank full on port 3, stream held");
    stall_begin();
    source = sources[3];
    void'(source.add_frame(1500, llid_of(3, 0), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(1500, llid_of(3, 1), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(448, llid_of(3, 2), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    wait_sent(3);
    free_words_check(3, "bank full: before the long frame");
    void'(source.add_frame(1600, llid_of(3, 3), KIND_UNICAST, 0, 0));
    source.add_idle(1);
    void'(source.add_frame(64, llid_of(3, 0), KIND_VLAN, 0, 1));
    wait_sent(3);
    free_words_check(3, "bank full: after the short frame");
    stall_end();
    case_done(3, "bank full");
    reg_expect(port_register(3, REG_FREE_WORDS), 32'd256, "bank full: FREE_WORDS after the drain");

    // Refill a nearly full bank while the drain frees it
    // Three frames leave 67 free words and those read ahead, and the stream resumes after two of the eight frames
    // behind them.
    $display("errors: bank of port 1 refilled while the drain frees it");
    stall_begin();
    source = sources[1];
    for (int frame = 0; frame < 3; frame++) void'(source.add_frame(1000, llid_of(1, frame), KIND_UNICAST, 0, 0));
    wait_sent(1);
    free_words_check(1, "bank refill: before the refill");
    seen = model.terminates_seen[1];
    for (int frame = 0; frame < 8; frame++) begin
      void'(source.add_frame(300 + 8 * frame, llid_of(1, frame % 4), KIND_UNICAST, 0, frame == 7));
    end
    while (model.terminates_seen[1] < seen + 2) @(posedge clk_core);
    stall_end();
    case_done(1, "bank refilled while draining");

    // Fill the queue of port 2
    // The good frame starts right after the terminate that is rolled back.
    $display("errors: queue full on port 2, stream held");
    stall_begin();
    source = sources[2];
    value = '0;
    rounds = 0;
    while (value < DESC_ENTRIES && rounds < 40) begin
      model.queue_override[2] = 0;
      void'(source.add_frame(64, llid_of(2, rounds % 4), KIND_UNICAST, 0, 0));
      source.add_idle(1);
      wait_sent(2);
      reg_read(port_register(2, REG_QUEUE_LEVEL), value);
      if (value > DESC_ENTRIES) model.error($sformatf("queue full: QUEUE_LEVEL %0d above %0d", value, DESC_ENTRIES));
      rounds++;
    end
    repeat (100) @(posedge clk_core);
    reg_expect(port_register(2, REG_QUEUE_LEVEL), DESC_ENTRIES, "queue full: QUEUE_LEVEL while held");
    $display("errors: queue of port 2 full after %0d frames", rounds);
    model.queue_override[2] = 1;
    seen = model.terminates_seen[2];
    void'(source.add_frame(64, llid_of(2, 0), KIND_UNICAST, 0, 0));
    void'(source.add_frame(1000, llid_of(2, 1), KIND_GROUP, 0, 1));
    while (model.terminates_seen[2] == seen) @(posedge clk_core);
    stall_end();
    case_done(2, "queue full");

    // Send long frames back to back at the port's full rate
    // Each frame of 4095 octets takes the whole bank, so the next one fits only in words that the drain has read.
    $display("errors: eight frames of 4095 octets on port 3 at its full rate from %0.0f ns", $realtime);
    set_max_length(4095);
    source = sources[3];
    source.pad_codeword();
    delivered = model.frames_delivered;
    for (int frame = 0; frame < 8; frame++) begin
      void'(source.add_frame(4095, llid_of(3, frame % 4), KIND_UNICAST, 0, 0));
      source.add_idle(2);
    end
    full_rate(3);
    case_done(3, "long frames at full rate");
    $display("errors: %0d of 8 long frames delivered", model.frames_delivered - delivered);
    if (model.frames_delivered - delivered != 8) model.error("long frames: a frame of port 3 was not delivered");
    set_max_length(DEFAULT_MAX_LENGTH);

    traffic(0);
    final_checks();
  endtask

  // Overflow the lane FIFOs
  task automatic test_overflow();
    realtime     phase_start;
    realtime     phase_end;
    longint      words_before[2];
    logic [31:0] value;
    start_up();
    configure(8'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h03);

    // Run lane 0 alone
    for (int port = 0; port < 4; port++) sources[port].refill = 1;
    schedule_on[0] = 1;
    schedule_on[1] = 1;
    $display("overflow: lane 0 alone at %.1f ns from %0.0f ns", 2 * lane_half[0], $realtime);
    wait_ns(1500.0);
    for (int port = 0; port < 4; port++) sources[port].refill = 0;
    wait_quiet();
    reg_expect(REG_LANE_OVERFLOW, 32'h0, "overflow: one lane");

    // Overfeed both lanes
    for (int port = 0; port < PORTS; port++) model.chaos_begin(port);
    words_before = lane_words;
    phase_start = $realtime;
    traffic(1);
    $display("overflow: both lanes from %0.0f ns", $realtime);
    wait_ns(2000.0);
    for (int port = 0; port < PORTS; port++) begin
      sources[port].refill = 0;
      sources[port].restart();
    end
    phase_end = $realtime;
    repeat (200) @(posedge clk_core);

    // Close every burst and read the damage
    for (int port = 0; port < PORTS; port++) begin
      sources[port].add_idle(1);
      sources[port].end_burst();
    end
    wait_quiet();
    model.settle();
    for (int port = 0; port < PORTS; port++) read_port_counters(port, "overflow");
    reg_read(REG_LANE_OVERFLOW, value);
    for (int lane = 0; lane < 2; lane++) begin
      real expected;
      real dropped;
      expected = real'(lane_words[lane] - words_before[lane]) - (phase_end - phase_start) / (2 * core_period);
      dropped = real'(value[16 * lane +: 16]);
      $display("overflow: lane %0d dropped %0.0f words, about %0.0f expected", lane, dropped, expected);
      if (dropped < 0.85 * expected - 24 || dropped > 1.15 * expected + 24) begin
        model.error($sformatf("overflow: lane %0d LANE_OVERFLOW %0.0f, expected about %0.0f", lane, dropped, expected));
      end
    end
    model.irq_must[IRQ_OVERFLOW0] = 1;
    model.irq_must[IRQ_OVERFLOW1] = 1;
    reg_read(REG_IRQ_STATUS, value);
    model.check_irq(value, "overflow");
    if (irq_o !== 1'b1) model.error("overflow: irq_o is not high with overflow bits set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    model.clear_irq(5'h1F);
    repeat (8) @(posedge clk_ctrl);
    if (irq_o !== 1'b0) model.error("overflow: irq_o still high after IRQ_STATUS was cleared");
    reg_expect(REG_LANE_OVERFLOW, 32'h0, "overflow: LANE_OVERFLOW after its read");
    for (int port = 0; port < PORTS; port++) model.chaos_end(port);

    // Count every word of an overfed lane once
    // Both lanes send blocks to unaligned ports faster than the core takes them, so each word is either dropped and
    // counted in LANE_OVERFLOW or decoded and counted in UNALIGNED_BLOCKS.
    lane_intake = '{0, 0};
    for (int round = 0; round < 6; round++) begin
      logic [31:0] overflow;
      int          words;
      words = 97 + round;
      for (int lane = 0; lane < 2; lane++) begin
        for (int index = 0; index < words; index++) begin
          lane_word_t word;
          word = marker_word();
          word.codeword_start = 0;
          word.port = 2'(index % 4);
          lane_raw[lane].push_back(word);
        end
      end
      while (lane_raw[0].size() > 0 || lane_raw[1].size() > 0) @(posedge clk_core);
      repeat (100) @(posedge clk_core);
      reg_read(REG_LANE_OVERFLOW, overflow);
      for (int lane = 0; lane < 2; lane++) begin
        int dropped;
        int decoded;
        dropped = int'(overflow[16 * lane +: 16]);
        decoded = 0;
        for (int port = 4 * lane; port < 4 * lane + 4; port++) begin
          reg_read(port_register(port, 12'(4 * CNT_UNALIGNED)), value);
          decoded += int'(value[15:0]);
        end
        if (dropped == 0 || dropped + decoded != words) begin
          model.error($sformatf("overflow: lane %0d sent %0d words, %0d dropped and %0d decoded", lane, words, dropped,
                                decoded));
        end
        if (round == 0) $display("overflow: lane %0d sent %0d words, %0d dropped", lane, words, dropped);
      end
    end
    lane_intake = '{1, 1};
    model.irq_must[IRQ_OVERFLOW0] = 1;
    model.irq_must[IRQ_OVERFLOW1] = 1;
    $display("overflow: dropped and decoded words add up in 6 rounds at %0.0f ns", $realtime);

    // Run each lane alone again
    for (int lane = 1; lane >= 0; lane--) begin
      for (int port = 4 * lane; port < 4 * lane + 4; port++) sources[port].refill = 1;
      $display("overflow: lane %0d alone from %0.0f ns", lane, $realtime);
      wait_ns(1000.0);
      for (int port = 4 * lane; port < 4 * lane + 4; port++) sources[port].refill = 0;
      wait_quiet();
    end
    final_checks();
  endtask

  // Apply the core reset alone
  task automatic core_reset_assert();
    rst_core_n = 0;
    lane_intake[0] = 0;
    lane_intake[1] = 0;
    repeat (6) @(posedge clk_core);
    core_in_reset = 1;
    model.reset_all();
    held = 0;
    valid_waiting = 0;
  endtask

  task automatic core_reset_release();
    core_in_reset = 0;
    rst_core_n = 1;
    core_release_time = $realtime;
  endtask

  task automatic test_reset_core();
    logic [1:0] response;
    realtime    release_time;
    int         caught;
    start_up();
    configure(8'hFF);
    traffic(1);
    wait_ns(1000.0);

    // Reset during traffic with a write waiting
    $display("reset_core: reset in mid-traffic, write waiting through it, at %0.0f ns", $realtime);
    core_reset_assert();
    fork_done = 0;
    fork
      begin
        axi_write(REG_DEFAULT_QUEUE, 32'h5A, 4'hF, fork_response);
        fork_done = 1;
      end
    join_none
    repeat (30) @(posedge clk_core);
    if (fork_done) model.error("reset_core: a write was answered during the core reset");
    core_reset_release();
    while (!fork_done) @(posedge clk_core);
    if (fork_response !== 2'b00) model.error($sformatf("reset_core: write after the reset answered %b", fork_response));
    reg_expect(REG_STATUS, 32'h1, "reset_core: STATUS during the clear");
    reg_expect(REG_DEFAULT_QUEUE, 32'h5A, "reset_core: write served after the reset");
    reg_expect(REG_PORT_ENABLE, 32'h0, "reset_core: PORT_ENABLE after the reset");
    reg_expect(REG_LANE_OVERFLOW, 32'h0, "reset_core: lane words during the reset are not counted");

    // Reset during a waiting table write
    $display("reset_core: reset with a table write waiting for the clear, at %0.0f ns", $realtime);
    reg_write(REG_TABLE_INDEX, 32'h105);
    fork_done = 0;
    fork
      begin
        axi_write(REG_LLID_ENTRY, 32'h8000_4201, 4'hF, fork_response);
        fork_done = 1;
      end
    join_none
    while (!write_owed && !fork_done) @(posedge clk_core);
    if (fork_done) model.error("reset_core: table write did not wait for the clear");
    core_reset_assert();
    while (!fork_done) @(posedge clk_core);
    if (fork_response !== 2'b10) begin
      model.error($sformatf("reset_core: accepted write answered %b across a core reset, expected SLVERR",
                            fork_response));
    end
    repeat (10) @(posedge clk_core);
    core_reset_release();

    // Reset during a waiting table read
    $display("reset_core: reset with a table read waiting for the clear, at %0.0f ns", $realtime);
    fork_done = 0;
    fork
      begin
        axi_read(REG_LLID_ENTRY, fork_value, fork_response);
        fork_done = 1;
      end
    join_none
    while (!read_owed && !fork_done) @(posedge clk_core);
    if (fork_done) model.error("reset_core: table read did not wait for the clear");
    core_reset_assert();
    while (!fork_done) @(posedge clk_core);
    if (fork_response !== 2'b10 || fork_value !== 32'h0) begin
      model.error($sformatf("reset_core: accepted read answered %b with %08h across a core reset, expected SLVERR and 0",
                            fork_response, fork_value));
    end
    repeat (10) @(posedge clk_core);
    core_reset_release();

    // Assert the core reset at each phase of a read and a write
    // A transaction that the reset catches must be answered with SLVERR and zero data, and one accepted before or
    // after it is served normally.
    $display("reset_core: reset at each phase of a register access, from %0.0f ns", $realtime);
    caught = 0;
    for (int trial = 0; trial < 18; trial++) begin
      fork_done = 0;
      fork
        begin
          if (trial % 2 == 0) axi_read(REG_ID, fork_value, fork_response);
          else axi_write(REG_DEFAULT_QUEUE, 32'h33, 4'hF, fork_response);
          fork_done = 1;
        end
      join_none
      while (!axi_arvalid && !axi_awvalid) @(posedge clk_core);
      repeat (trial / 2) @(posedge clk_core);
      core_reset_assert();
      repeat (8) @(posedge clk_core);
      core_reset_release();
      while (!fork_done) @(posedge clk_core);
      if (fork_response === 2'b10) caught++;
      if (trial % 2 == 0 && !(fork_response === 2'b00 && fork_value === ID_VALUE) &&
          !(fork_response === 2'b10 && fork_value === 32'h0)) begin
        model.error($sformatf("reset_core: read caught %0d cycles into the reset answered %b %08h", trial / 2,
                              fork_response, fork_value));
      end
      if (trial % 2 == 1 && fork_response !== 2'b00 && fork_response !== 2'b10) begin
        model.error($sformatf("reset_core: write caught %0d cycles into the reset answered %b", trial / 2,
                              fork_response));
      end
    end
    $display("reset_core: %0d of 18 accesses answered with SLVERR", caught);

    // Reset with a read response untaken
    $display("reset_core: reset with a read response not taken, at %0.0f ns", $realtime);
    response_hold = 1;
    fork_done = 0;
    fork
      begin
        axi_read(REG_ID, fork_value, fork_response);
        fork_done = 1;
      end
    join_none
    while (s_axil_rvalid_o !== 1'b1) @(posedge clk_core);
    core_reset_assert();
    repeat (20) @(posedge clk_core);
    response_hold = 0;
    while (!fork_done) @(posedge clk_core);
    if (fork_response !== 2'b00 || fork_value !== ID_VALUE) begin
      model.error($sformatf("reset_core: presented read response became %b %08h", fork_response, fork_value));
    end

    // Send codeword starts on both lanes up to the release
    // The last marker of each lane completes less than a lane cycle before the pin rises, so the FIFO must still
    // drop it.
    schedule_on[0] = 0;
    schedule_on[1] = 0;
    for (int port = 0; port < PORTS; port++) begin
      sources[port].refill = 0;
      sources[port].restart();
    end
    marker_until = '{1.0e12, 1.0e12};
    repeat (30) @(posedge clk_core);
    @(negedge lane_clk[1]);
    release_time = $realtime + 2 * lane_half[1] + 0.3;
    marker_until = '{release_time - 0.2, release_time - 0.2};
    #(release_time - $realtime);

    // Release and access in the first cycle
    core_reset_release();
    $display("reset_core: released at %0.0f ns with codeword starts just before, first access now", $realtime);
    reg_expect(REG_PORT_ENABLE, 32'h0, "reset_core: first access after the reset");
    reg_expect(REG_STATUS, 32'h1, "reset_core: STATUS in the clear");

    // Count blocks of ports that the markers must not have aligned
    lane_intake[0] = 1;
    lane_intake[1] = 1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int block = 0; block < 5; block++) begin
        lane_word_t word;
        word = marker_word();
        word.codeword_start = 0;
        lane_raw[lane].push_back(word);
      end
    end
    wait_clear();
    configure(8'hFF);
    traffic(1);
    $display("reset_core: traffic again from %0.0f ns", $realtime);
    wait_ns(1500.0);
    traffic(0);
    final_checks();
  endtask

  // Apply the control reset alone
  task automatic ctrl_reset_assert();
    rst_ctrl_n = 0;
    repeat (3) @(posedge clk_ctrl);
    ctrl_in_reset = 1;
    axi_abort = 1;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    write_owed = 0;
    read_owed = 0;
  endtask

  task automatic ctrl_reset_release();
    while (!fork_done) @(posedge clk_core);
    axi_abort = 0;
    axi_bready = 1;
    axi_rready = 1;
    response_hold = 0;
    repeat (6) @(posedge clk_ctrl);
    ctrl_in_reset = 0;
    rst_ctrl_n = 1;
  endtask

  // Reset the master and the engine while the readies are up
  // The master in reset lowers its valids and drives another address and data, which the control edge after the
  // readies must not take.
  task automatic ready_reset(bit write, logic [11:0] address, logic [31:0] value, logic [11:0] other_address,
                             logic [31:0] other_value);
    int waited;
    @(negedge clk_ctrl);
    if (write) begin
      axi_awvalid = 1;
      axi_awaddr = address;
      axi_wvalid = 1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
    end else begin
      axi_arvalid = 1;
      axi_araddr = address;
    end

    // Wait for the readies
    waited = 0;
    do begin
      @(negedge clk_ctrl);
      if (++waited > axi_timeout) begin
        model.error($sformatf("axi: access to %03h not accepted before the reset", address));
        break;
      end
    end while ((write ? s_axil_awready_o : s_axil_arready_o) !== 1'b1);

    // Assert the reset half a control cycle after the readies rise
    rst_ctrl_n = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_awaddr = other_address;
    axi_araddr = other_address;
    axi_wdata = other_value;
    fork_done = 1;
    ctrl_reset_assert();
    ctrl_reset_release();
  endtask

  task automatic test_reset_ctrl();
    logic [31:0] value;
    logic [1:0]  response;
    int          index;
    release_resets();

    // Configure during the clear
    set_enable(8'hFF);
    reg_write(REG_DEFAULT_QUEUE, {24'h0, MISS_QUEUE});
    model.default_queue = MISS_QUEUE;
    for (int port = 0; port < PORTS; port++) mixed_llids(port);
    traffic(1);

    // Reset during a waiting table read
    $display("reset_ctrl: reset with a table read waiting for the clear, at %0.0f ns", $realtime);
    reg_write(REG_TABLE_INDEX, 32'h105);
    fork_done = 0;
    fork
      begin
        axi_read(REG_LLID_ENTRY, fork_value, fork_response);
        fork_done = 1;
      end
    join_none
    while (!read_owed && !fork_done) @(posedge clk_core);
    if (fork_done) model.error("reset_ctrl: table read did not wait for the clear");
    ctrl_reset_assert();
    ctrl_reset_release();
    axi_read(REG_ID, value, response);
    if (value !== ID_VALUE || response !== 2'b00) begin
      model.error($sformatf("reset_ctrl: first read after the reset gave %b %08h", response, value));
    end
    reg_expect(REG_STATUS, 32'h0, "reset_ctrl: clear over before the first access was served");
    model.irq_must[IRQ_CLEAR] = 1;
    model.latency_after = $realtime;
    load_tables();
    wait_ns(1000.0);

    // Reset with a write waiting
    $display("reset_ctrl: reset with a write waiting, at %0.0f ns", $realtime);
    fork_done = 0;
    fork
      begin
        axi_write(REG_TABLE_INDEX, 32'h123, 4'hF, fork_response);
        fork_done = 1;
      end
    join_none
    @(negedge clk_ctrl);
    ctrl_reset_assert();
    ctrl_reset_release();
    reg_read(REG_TABLE_INDEX, value);
    if (value !== 32'h105 && value !== 32'h123) model.error($sformatf("reset_ctrl: TABLE_INDEX %08h", value));

    // Reset with a write response owed
    $display("reset_ctrl: reset with a write response owed, at %0.0f ns", $realtime);
    response_hold = 1;
    fork_done = 0;
    fork
      begin
        axi_write(REG_TABLE_INDEX, 32'h234, 4'hF, fork_response);
        fork_done = 1;
      end
    join_none
    while (s_axil_bvalid_o !== 1'b1) @(posedge clk_core);
    ctrl_reset_assert();
    ctrl_reset_release();
    reg_expect(REG_TABLE_INDEX, 32'h234, "reset_ctrl: write performed before the reset");

    // Reset with a read response owed
    $display("reset_ctrl: reset with a read response owed, at %0.0f ns", $realtime);
    response_hold = 1;
    fork_done = 0;
    fork
      begin
        axi_read(REG_DEFAULT_QUEUE, fork_value, fork_response);
        fork_done = 1;
      end
    join_none
    while (s_axil_rvalid_o !== 1'b1) @(posedge clk_core);
    ctrl_reset_assert();
    ctrl_reset_release();
    reg_expect(REG_ID, ID_VALUE, "reset_ctrl: first read after the reset");

    // Reset during a read-and-clear
    $display("reset_ctrl: reset with a read-and-clear in flight, at %0.0f ns", $realtime);
    sources[1].refill = 0;
    wait_sent(1);
    for (int frame = 0; frame < 5; frame++) void'(sources[1].add_frame(64 + 8 * frame, llid_of(1, 0), KIND_UNICAST, 0, 0));
    sources[1].end_burst();
    wait_sent(1);
    while (model.expected[1].size() > 0) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    index = llid_of(1, 0)[7:0];
    reg_write(REG_TABLE_INDEX, {21'h0, 3'd1, 8'(index)});
    response_hold = 1;
    fork_done = 0;
    fork
      begin
        axi_read(REG_COUNT_FRAMES_CLEAR, fork_value, fork_response);
        fork_done = 1;
      end
    join_none
    while (!read_owed) @(posedge clk_core);
    ctrl_reset_assert();
    ctrl_reset_release();
    reg_expect(REG_COUNT_FRAMES, 32'h0, "reset_ctrl: counter after a read-and-clear cut by the reset");
    $display("reset_ctrl: port 1 entry %0d had %0d frames before its read-and-clear", index,
             model.count_frames[1][index]);
    if (model.count_frames[1][index] == 0) model.error("reset_ctrl: no frames counted before the read-and-clear");
    model.count_frames[1][index] = '0;
    model.count_octets[1][index] = '0;

    // Reset while the write readies are up
    $display("reset_ctrl: reset with the write readies up, MAX_LENGTH driven in reset, at %0.0f ns", $realtime);
    ready_reset(1, REG_DEFAULT_QUEUE, 32'h45, REG_MAX_LENGTH, 32'd1559);
    reg_expect(REG_MAX_LENGTH, 32'(model.max_length), "reset_ctrl: MAX_LENGTH after a reset at the write readies");
    reg_expect(REG_DEFAULT_QUEUE, {24'h0, model.default_queue},
               "reset_ctrl: DEFAULT_QUEUE after a reset at the write readies");

    // Reset while the read ready is up, with a read-and-clear counter driven
    sources[1].missing_codeword_start();
    sources[1].add_idle(6);
    sources[1].end_burst();
    wait_sent(1);
    $display("reset_ctrl: reset with the read ready up, port 1 UNALIGNED_BLOCKS driven in reset, at %0.0f ns",
             $realtime);
    ready_reset(0, REG_ID, 32'h0, port_register(1, 12'(4 * CNT_UNALIGNED)), 32'h0);
    $display("reset_ctrl: port 1 counters after the reset, expecting %s", model.count_summary(1));
    read_port_counters(1, "reset_ctrl: counters after a reset at the read ready");
    mixed_llids(1);
    sources[1].refill = 1;
    wait_ns(1000.0);
    traffic(0);
    final_checks();
  endtask

  // Apply each lane reset alone
  task automatic test_reset_lane();
    ufr_port_source source;
    octets_t        octets;
    start_up();
    configure(8'hFF);
    traffic(1);
    wait_ns(1000.0);
    for (int lane = 0; lane < 2; lane++) begin

      // Open a frame on every port
      for (int port = 4 * lane; port < 4 * lane + 4; port++) sources[port].refill = 0;
      for (int port = 4 * lane; port < 4 * lane + 4; port++) wait_sent(port);
      for (int port = 4 * lane; port < 4 * lane + 4; port++) begin
        source = sources[port];
        octets = source.new_frame(1200, KIND_UNICAST, 0);
        source.add_start(llid_of(port, 0));
        for (int block = 0; block < 20; block++) source.add_data(octets, 8 * block);
      end
      for (int port = 4 * lane; port < 4 * lane + 4; port++) wait_sent(port);

      // Reset while words still arrive
      $display("reset_lane: lane %0d reset with four frames open, at %0.0f ns", lane, $realtime);
      lane_intake[lane] = 0;
      model.lane_reset(lane);
      rst_lane_n[lane] = 0;
      repeat (12) @(posedge clk_core);
      for (int word = 0; word < 24; word++) begin
        lane_word_t junk;
        junk = {$urandom, $urandom, $urandom};
        junk.valid = 1;
        junk.codeword_start = word % 3 == 0;
        junk.header = HDR_CONTROL;
        junk.payload[7:0] = (word % 2 == 0) ? TYPE_START : TYPE_IDLE;
        lane_raw[lane].push_back(junk);
      end
      while (lane_raw[lane].size() > 0) @(posedge clk_core);
      repeat (8) @(posedge clk_core);

      // Send and read right after the release
      rst_lane_n[lane] = 1;
      uncertain_words[lane] = 4;
      for (int port = 0; port < 4; port++) begin
        lane_word_t word;
        word = '0;
        word.valid = 1;
        word.port = 2'(port);
        word.header = HDR_CONTROL;
        word.payload = {56'h0, TYPE_IDLE};
        lane_raw[lane].push_back(word);
      end
      reg_expect(REG_LANE_OVERFLOW, 32'h0, "reset_lane: words during the reset are not counted");
      while (lane_raw[lane].size() > 0 || uncertain_words[lane] > 0) @(posedge clk_core);
      repeat (8) @(posedge clk_core);

      // Realign every port
      lane_intake[lane] = 1;
      for (int port = 4 * lane; port < 4 * lane + 4; port++) begin
        source = sources[port];
        source.restart();
        source.cw_index = 10;
        source.add_idle(5);
        source.cw_index = 0;
        void'(source.add_frame(64, llid_of(port, 1), KIND_UNICAST, 0, 1));
        source.refill = 1;
      end
      wait_ns(1000.0);
    end
    traffic(0);
    final_checks();
  endtask

  // Check every register
  task automatic rw_check(logic [11:0] address, logic [31:0] mask, logic [31:0] restore);
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, mask, "registers: all ones");
    reg_write(address, 32'hA5A5_A5A5);
    reg_expect(address, 32'hA5A5_A5A5 & mask, "registers: pattern");
    reg_write(address, restore);
    reg_expect(address, restore, "registers: restore");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] frames;
    logic [31:0] octets_low;
    logic [31:0] octets_high;
    logic [1:0]  response;
    logic [1:0]  read_response;
    realtime     released;
    longint      sum_frames;
    longint      sum_octets;
    int          sum_drops;
    int          index;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    release_resets();
    released = $realtime;

    // Watch the clear engine
    reg_expect(REG_STATUS, 32'h1, "registers: STATUS right after reset");
    reg_read(REG_LLID_ENTRY, value);
    if (value !== 32'h0) model.error($sformatf("registers: LLID_ENTRY after the clear reads %08h", value));
    if (axi_response_time - released < 256 * core_period) begin
      model.error($sformatf("registers: LLID_ENTRY answered %.0f cycles after reset, before the clear can end",
                            (axi_response_time - released) / core_period));
    end
    $display("registers: table read waited %.0f core cycles for the clear",
             (axi_response_time - released) / core_period);
    reg_expect(REG_STATUS, 32'h0, "registers: STATUS after the clear");
    reg_expect(REG_IRQ_STATUS, 32'h10, "registers: clear done");
    model.irq_must[IRQ_CLEAR] = 1;
    model.latency_after = $realtime;

    // Read reset values
    reg_expect(REG_ID, ID_VALUE, "registers: ID");
    reg_expect(REG_PORT_ENABLE, 32'h0, "registers: PORT_ENABLE reset");
    reg_expect(REG_MAX_LENGTH, 32'd2000, "registers: MAX_LENGTH reset");
    reg_expect(REG_DEFAULT_QUEUE, 32'h0, "registers: DEFAULT_QUEUE reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "registers: IRQ_ENABLE reset");
    reg_expect(REG_TABLE_INDEX, 32'h0, "registers: TABLE_INDEX reset");
    reg_expect(REG_COUNT_OCTETS_LO, 32'h0, "registers: COUNT_OCTETS_LO reset");
    reg_expect(REG_COUNT_OCTETS_HI, 32'h0, "registers: COUNT_OCTETS_HI reset");
    reg_expect(REG_COUNT_FRAMES, 32'h0, "registers: COUNT_FRAMES after the clear");
    reg_expect(REG_LANE_OVERFLOW, 32'h0, "registers: LANE_OVERFLOW reset");
    for (int port = 0; port < PORTS; port++) begin
      read_port_counters(port, "registers: reset");
      reg_expect(port_register(port, REG_FREE_WORDS), 32'd256, "registers: FREE_WORDS reset");
      reg_expect(port_register(port, REG_QUEUE_LEVEL), 32'd0, "registers: QUEUE_LEVEL reset");
    end
    $display("registers: reset values checked at %0.0f ns", $realtime);

    // Write read-write fields
    rw_check(REG_PORT_ENABLE, 32'hFF, 32'h0);
    rw_check(REG_MAX_LENGTH, 32'hFFF, 32'd2000);
    rw_check(REG_DEFAULT_QUEUE, 32'hFF, 32'h0);
    rw_check(REG_IRQ_ENABLE, 32'h1F, 32'h0);
    rw_check(REG_TABLE_INDEX, 32'h7FF, 32'h0);

    // Write read-only and read-clear registers
    read_only = {REG_ID, REG_STATUS, REG_COUNT_OCTETS_LO, REG_COUNT_OCTETS_HI, REG_LANE_OVERFLOW,
                 port_register(2, 12'h004), port_register(5, REG_FREE_WORDS), port_register(7, REG_QUEUE_LEVEL)};
    foreach (read_only[position]) begin
      logic [31:0] old_value;
      reg_read(read_only[position], old_value);
      axi_write(read_only[position], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== 2'b00) begin
        model.error($sformatf("registers: write to read-only %03h answered %b", read_only[position], response));
      end
      reg_expect(read_only[position], old_value, "registers: read-only after a write");
    end

    // Ignore address bits 1 and 0
    for (int offset = 1; offset < 4; offset++) reg_expect(REG_ID + 12'(offset), ID_VALUE, "registers: ID unaligned");
    reg_write(REG_PORT_ENABLE + 12'h2, 32'h3C);
    reg_expect(REG_PORT_ENABLE, 32'h3C, "registers: PORT_ENABLE written unaligned");
    reg_write(REG_PORT_ENABLE, 32'h0);

    // Write with low strobes
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(REG_DEFAULT_QUEUE, 32'h77, 4'(strobe), response);
      if (response !== 2'b10) model.error($sformatf("registers: strobe %b answered %b", 4'(strobe), response));
    end
    reg_expect(REG_DEFAULT_QUEUE, 32'h0, "registers: DEFAULT_QUEUE after partial strobes");

    // Present a write and a read of one register in the same cycle
    // The write is served first, so the read, whose valid stays high meanwhile, returns the new value.
    fork
      axi_write(REG_DEFAULT_QUEUE, 32'h5C, 4'hF, response);
      axi_read(REG_DEFAULT_QUEUE, value, read_response);
    join
    if (response !== 2'b00 || read_response !== 2'b00 || value !== 32'h5C) begin
      model.error($sformatf("registers: write and read of DEFAULT_QUEUE together answered %b and %b %08h", response,
                            read_response, value));
    end
    reg_write(REG_DEFAULT_QUEUE, 32'h0);

    // Access unmapped addresses
    unmapped = {12'h01C, 12'h038, 12'h03C, 12'h044, 12'h0FC, 12'h130, 12'h13C, 12'h2F0, 12'h2FC, 12'h300, 12'h7FC,
                12'hFFC};
    foreach (unmapped[position]) begin
      axi_read(unmapped[position], value, response);
      if (response !== 2'b10 || value !== 32'h0) begin
        model.error($sformatf("registers: read of unmapped %03h answered %b %08h", unmapped[position], response,
                              value));
      end
      axi_write(unmapped[position], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== 2'b10) begin
        model.error($sformatf("registers: write to unmapped %03h answered %b", unmapped[position], response));
      end
    end
    $display("registers: access types, strobes and unmapped addresses checked at %0.0f ns", $realtime);

    // Clear the interrupt
    reg_write(REG_IRQ_ENABLE, 32'h10);
    repeat (8) @(posedge clk_ctrl);
    if (irq_o !== 1'b1) model.error("registers: irq_o low with clear done set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0F);
    reg_expect(REG_IRQ_STATUS, 32'h10, "registers: IRQ_STATUS after writing ones to clear bits");
    reg_write(REG_IRQ_STATUS, 32'h10);
    model.clear_irq(5'h10);
    repeat (8) @(posedge clk_ctrl);
    if (irq_o !== 1'b0) model.error("registers: irq_o high after IRQ_STATUS was cleared");
    reg_expect(REG_IRQ_STATUS, 32'h0, "registers: IRQ_STATUS cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Write an LLID entry and look it up
    configure(8'hFF);
    response_delay = 3;
    table_write(1, 8'h5A, 32'hFFFF_FFFF);
    reg_expect(REG_LLID_ENTRY, 32'h8000_FFFF, "registers: LLID_ENTRY unused bits");
    table_write(1, 8'h5A, 32'h8000_6199);
    reg_expect(REG_LLID_ENTRY, 32'h8000_6199, "registers: LLID_ENTRY read back");
    response_delay = 0;
    void'(sources[1].add_frame(64, 16'h615A, KIND_UNICAST, 0, 0));
    void'(sources[1].add_frame(200, 16'h625A, KIND_UNICAST, 0, 1));
    traffic(0);
    wait_quiet();
    check_entry(1, 8'h5A, 0, "registers: entry written then looked up");
    $display("registers: LLID entry write and lookup checked at %0.0f ns", $realtime);

    // Read-clear a drop counter under traffic
    sources[4].bad_fcs_percent = 30;
    sources[4].short_percent = 80;
    sources[4].refill = 1;
    sum_drops = 0;
    for (int round = 0; round < 30; round++) begin
      repeat ($urandom_range(3)) @(negedge clk_ctrl);
      reg_read(port_register(4, 12'(4 * CNT_FCS)), value);
      sum_drops += int'(value[15:0]);
      if (round == 15) reg_write(port_register(4, 12'(4 * CNT_FCS)), 32'hFFFF_FFFF);
    end
    sources[4].refill = 0;
    wait_quiet();
    model.settle();
    reg_read(port_register(4, 12'(4 * CNT_FCS)), value);
    sum_drops += int'(value[15:0]);
    if (sum_drops != model.count_low[4][CNT_FCS]) begin
      model.error($sformatf("registers: DROP_FCS read-clears add up to %0d, %0d frames failed their FCS", sum_drops,
                            model.count_low[4][CNT_FCS]));
    end
    $display("registers: %0d FCS drops counted over 31 read-clears", sum_drops);
    model.drops[4] -= model.count_low[4][CNT_FCS];
    model.count_low[4][CNT_FCS] = 0;
    model.count_high[4][CNT_FCS] = 0;
    sources[4].bad_fcs_percent = 0;

    // Read-and-clear a counter under traffic
    index = llid_of(2, 0)[7:0];
    sources[2].llids = {llid_of(2, 0)};
    sources[2].short_percent = 80;
    sources[2].refill = 1;
    reg_write(REG_TABLE_INDEX, {21'h0, 3'd2, 8'(index)});
    sum_frames = 0;
    sum_octets = 0;
    for (int round = 0; round < 24; round++) begin
      repeat ($urandom_range(3)) @(negedge clk_ctrl);
      reg_read(REG_COUNT_FRAMES_CLEAR, frames);
      reg_read(REG_COUNT_OCTETS_LO, octets_low);
      reg_read(REG_COUNT_OCTETS_HI, octets_high);
      sum_frames += frames[23:0];
      sum_octets += {octets_high[7:0], octets_low};
    end
    sources[2].refill = 0;
    wait_quiet();
    model.settle();
    read_entry(2, index, 1, frames, octets_low, octets_high);
    sum_frames += frames[23:0];
    sum_octets += {octets_high[7:0], octets_low};
    if (sum_frames != model.total_frames[2][index] || sum_octets != model.total_octets[2][index]) begin
      model.error($sformatf("registers: read-and-clears add up to %0d frames %0d octets, %0d and %0d were counted",
                            sum_frames, sum_octets, model.total_frames[2][index], model.total_octets[2][index]));
    end
    $display("registers: %0d frames and %0d octets kept over 25 read-and-clears", sum_frames, sum_octets);
    model.count_frames[2][index] = '0;
    model.count_octets[2][index] = '0;
    mixed_llids(2);

    // Rewrite an entry under lookups
    index = llid_of(3, 1)[7:0];
    sources[3].llids = {llid_of(3, 1)};
    sources[3].short_percent = 80;
    sources[3].refill = 1;
    wait_ns(300.0);
    table_write(3, index, {1'b1, 15'h0, llid_of(3, 1)[15:8], 8'hB7});
    wait_ns(300.0);
    table_write(3, index, {1'b0, 15'h0, llid_of(3, 1)[15:8], 8'hB7});
    wait_ns(300.0);
    table_write(3, index, entry_of(3, 1));
    wait_ns(300.0);
    sources[3].refill = 0;
    mixed_llids(3);
    $display("registers: table writes against lookups done at %0.0f ns", $realtime);
    final_checks();
  endtask

  // Stall back-to-back short frames
  task automatic test_backpressure();
    int covered;
    int wanted;
    start_up();
    configure(8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      sources[port].lengths = {64, 65, 64, 66, 67, 64, 68, 69, 64, 70, 71, 65};
      sources[port].idle_max = 1;
      sources[port].frames_per_burst = 8;
    end
    ready_pattern = 1;
    ready_random = 3;
    traffic(1);
    $display("backpressure: stalls of 1 to 5 cycles at every beat position from %0.0f ns", $realtime);
    wait_ns(5000.0);
    traffic(0);

    // Feed one port of each lane with minimum frames under a random stream
    // Both lanes run slightly slower than alternate service, so no word may be lost.
    ready_pattern = 0;
    ready_random = 45;
    lane_half = '{0.725, 0.725};
    for (int pair = 0; pair < 4; pair++) begin
      $display("backpressure: ports %0d and %0d at 1.45 ns lane cycles from %0.0f ns", pair, pair + 4, $realtime);
      for (int port = 0; port < PORTS; port++) begin
        sources[port].fixed_length = MIN_LENGTH;
        sources[port].idle_max = 0;
        sources[port].frames_per_burst = 30;
        sources[port].refill = port % 4 == pair;
      end
      wait_ns(300.0);
    end
    traffic(0);
    wait_quiet();

    // Meet a dequeue with an enqueue on a queue of one
    // Four minimum frames arrive back to back on one port behind a held stream, so that one waits in the queue. The
    // stream resumes one core cycle later in each trial, and one trial makes the drain take the waiting frame in
    // the cycle the last frame is queued. Each trial starts at the same lane clock phase against the core clock.
    $display("backpressure: queue of one dequeued as the next frame arrives, from %0.0f ns", $realtime);
    ready_random = 0;
    lane_half = '{0.8, 0.8};
    for (int port = 0; port < PORTS; port++) begin
      for (int trial = 0; trial < 5; trial++) begin
        int      seen;
        realtime resume;
        stall_begin();
        do @(negedge lane_clk[port / 4]); while ($realtime - core_edge < 0.3 || $realtime - core_edge >= 0.49);
        seen = model.terminates_seen[port];
        for (int frame = 0; frame < 4; frame++) begin
          void'(sources[port].add_frame(64, llid_of(port, frame), KIND_UNICAST, 0, frame == 3));
        end
        while (model.terminates_seen[port] < seen + 4) @(posedge clk_core);
        resume = word_time[port / 4] + (4 + trial) * core_period;
        if (resume > $realtime) #(resume - $realtime);
        model.stall_until = $realtime;
        stream_hold = 0;
        while (model.expected[port].size() > 0) @(posedge clk_core);
      end
    end
    traffic(0);
    final_checks();
    covered = 0;
    wanted = 0;
    for (int size = 0; size < 2; size++) begin
      for (int position = 0; position < 4 + size; position++) begin
        for (int length = 0; length < 5; length++) begin
          wanted++;
          if (stall_seen[25 * size + 5 * position + length]) covered++;
        end
      end
    end
    $display("backpressure: %0d of %0d stall positions and lengths seen on 4- and 5-beat frames", covered, wanted);
    if (covered != wanted) model.error("backpressure: some stall position was never exercised");
  endtask

  // Fill every descriptor queue
  // Each round holds the stream and sends 23 frames to every port: a long first frame, on which the drain stalls,
  // then 8-word frames. Even and odd rounds carry complementary LLIDs, MPCP times, status bits and lengths (127 and
  // 128 octets), and the first frame's length shifts the later frames' bank words. Over six rounds every queue
  // entry, taken in turn from reset, holds both values of each of these bits and of the start word while the other
  // ports enqueue. Length bits 8 to 11 stay low, because a bank cannot hold a queue of such long frames.
  localparam logic [31:0] FILL_TIME = 32'h5AC3_3CA5;

  function automatic logic [15:0] fill_llid(int port, bit odd);
    logic [15:0] llid;
    llid = 16'h5AC3 ^ {8'(port), 8'(port)};
    return odd ? ~llid : llid;
  endfunction

  task automatic fill_queues();
    int          first_words[6] = '{45, 27, 27, 27, 18, 19};
    logic [31:0] level;
    int          low;
    int          high;
    lane_half = '{0.725, 0.725};
    mpcp_hold = 1;
    schedule_on[0] = 1;
    schedule_on[1] = 1;
    for (int round = 0; round < 6; round++) begin
      bit odd;
      odd = round % 2;
      mpcp_base = odd ? ~FILL_TIME : FILL_TIME;
      stall_begin();
      for (int port = 0; port < PORTS; port++) begin
        void'(sources[port].add_frame(16 * first_words[round], fill_llid(port, odd), KIND_UNICAST, 0, 0));
        for (int frame = 1; frame < 23; frame++) begin
          void'(sources[port].add_frame(odd ? 128 : 127, fill_llid(port, odd), odd ? KIND_CONTROL : KIND_GROUP_VLAN,
                                        0, !odd));
        end
      end
      while (!lanes_empty()) @(posedge clk_core);
      repeat (2 * PIPE_CYCLES) @(posedge clk_core);

      // Compare the held queues with the model
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, REG_QUEUE_LEVEL), level);
        model.queue_bounds(port, $realtime, low, high);
        if (level < low || level > high) begin
          model.error($sformatf("mix: fill %0d, port %0d QUEUE_LEVEL %0d, expected %0d to %0d", round + 1, port, level,
                                low, high));
        end
      end
      stall_end();
      wait_quiet();
      model.settle();
      $display("mix: queue fill %0d of 6 read out in order at %0.0f ns", round + 1, $realtime);
    end
    mpcp_hold = 0;
    lane_half = '{0.8, 0.8};
  endtask

  // Queue minimum frames behind maximum ones
  task automatic test_mix();
    logic [31:0] value;
    int          peak;
    start_up();
    configure(8'hFF);
    fill_queues();
    for (int port = 1; port < PORTS; port++) begin
      sources[port].fixed_length = DEFAULT_MAX_LENGTH;
      sources[port].idle_max = 1;
      sources[port].frames_per_burst = 4;
    end
    sources[0].fixed_length = MIN_LENGTH;
    sources[0].idle_max = 1;
    sources[0].frames_per_burst = 20;
    schedule_cyclic = 1;
    traffic(1);
    $display("mix: port 0 minimum frames, ports 1 to 7 at %0d octets from %0.0f ns", DEFAULT_MAX_LENGTH, $realtime);
    peak = 0;
    for (int sample = 0; sample < 60; sample++) begin
      wait_ns(100.0);
      reg_read(port_register(0, REG_QUEUE_LEVEL), value);
      if (value > peak) peak = value;
    end
    traffic(0);
    final_checks();
    $display("mix: port 0 queue level reached %0d of %0d", peak, DESC_ENTRIES);
  endtask

  // Check first frames and ring wraps
  task automatic first_frames();
    int index;
    schedule_on[0] = 1;
    schedule_on[1] = 1;
    for (int port = 0; port < PORTS; port++) void'(sources[port].add_frame(64, llid_of(port, 0), KIND_UNICAST, 0, 1));
    wait_quiet();
    model.settle();
    $display("gaps: first frame of every port after reset checked at %0.0f ns", $realtime);

    // Wrap every bank
    for (int port = 0; port < PORTS; port++) begin
      sources[port].fixed_length = MIN_LENGTH;
      sources[port].frames_left = 70;
      sources[port].frames_per_burst = 10;
      sources[port].idle_max = 1;
      sources[port].refill = 1;
    end
    wait_quiet();
    model.settle();
    for (int port = 0; port < PORTS; port++) begin
      sources[port].refill = 0;
      reg_expect(port_register(port, REG_FREE_WORDS), 32'd256, "gaps: FREE_WORDS after the ring wrap");
    end
    $display("gaps: ring wrap of every bank checked at %0.0f ns", $realtime);

    // Look up an invalid entry
    index = llid_of(4, 0)[7:0];
    table_write(4, index, entry_of(4, 0) & 32'h7FFF_FFFF);
    void'(sources[4].add_frame(64, llid_of(4, 0), KIND_UNICAST, 0, 1));
    wait_quiet();
    table_write(4, index, entry_of(4, 0));
    void'(sources[4].add_frame(64, llid_of(4, 0), KIND_UNICAST, 0, 1));
    wait_quiet();
    $display("gaps: invalid entry looked up at %0.0f ns", $realtime);

    // Read-and-clear, then read again
    index = llid_of(6, 1)[7:0];
    for (int frame = 0; frame < 5; frame++) void'(sources[6].add_frame(64 + 8 * frame, llid_of(6, 1), KIND_UNICAST, 0, 0));
    sources[6].end_burst();
    wait_quiet();
    check_entry(6, index, 1, "gaps: read-and-clear");
    check_entry(6, index, 0, "gaps: read after the read-and-clear");
  endtask

  // Access registers while the lanes run
  // Every value read is known under traffic: no frame is dropped and every LLID hits, the table entries written
  // are ones that no frame looks up, and MAX_LENGTH moves between limits above every frame.
  bit access_loop_on = 0;
  bit access_loop_done = 1;

  task automatic access_loop();
    logic [31:0] value;
    int          step;
    access_loop_done = 0;
    step = 0;
    while (access_loop_on) begin
      int round;
      round = step / 8;
      case (step % 8)
        0: reg_expect(REG_ID, ID_VALUE, "gaps: ID");
        1: begin
          set_max_length((round % 2 == 0) ? 3000 : DEFAULT_MAX_LENGTH);
          reg_expect(REG_MAX_LENGTH, model.max_length, "gaps: MAX_LENGTH");
        end
        2: reg_expect(REG_STATUS, 32'h0, "gaps: STATUS");
        3: begin
          table_write(7, 8'hF0 + round % 16, {1'b1, 15'h0, 8'(8'h70 + round), 8'(round)});
          reg_expect(REG_LLID_ENTRY, {1'b1, 15'h0, 8'(8'h70 + round), 8'(round)}, "gaps: LLID_ENTRY");
        end
        4: reg_expect(REG_LANE_OVERFLOW, 32'h0, "gaps: LANE_OVERFLOW");
        5: read_port_counters(round % PORTS, "gaps: drop counters");
        6: begin
          reg_read(port_register(round % PORTS, REG_QUEUE_LEVEL), value);
          if (value > DESC_ENTRIES) model.error($sformatf("gaps: QUEUE_LEVEL %0d", value));
          reg_read(port_register(round % PORTS, REG_FREE_WORDS), value);
          if (value > BANK_WORDS) model.error($sformatf("gaps: FREE_WORDS %0d", value));
        end
        default: begin
          reg_write(REG_IRQ_ENABLE, 32'(round % 32));
          reg_expect(REG_IRQ_ENABLE, 32'(round % 32), "gaps: IRQ_ENABLE");
          check_entry(7, 8'hF0 + round % 16, 0, "gaps: unused counter entry");
        end
      endcase
      step++;
      repeat ($urandom_range(2)) @(negedge clk_ctrl);
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    $display("gaps: %0d register accesses during the bursts", step);
    access_loop_done = 1;
  endtask

  // Queue burst words of a lane, adding frames to its ports as they run dry
  lane_word_t schedule[2][$];

  function automatic void burst_words(int lane, int count);
    int port;
    int run;
    port = 4 * lane;
    run = 0;
    repeat (count) begin
      lane_word_t word;
      if (run == 0) begin
        port = 4 * lane + $urandom_range(3);
        run = $urandom_range(6, 1);
      end
      if (sources[port].blocks.size() == 0) begin
        void'(sources[port].add_frame($urandom_range(300, 64), llid_of(port, $urandom_range(3)),
                                      sources[port].pick_kind(), 0, 0));
      end
      void'(sources[port].take(word));
      schedule[lane].push_back(word);
      run--;
    end
  endfunction

  // Put lane 1's edges on lane 0's and return how far lane 1 was moved
  // The shift is set just after a lane 1 rising edge, so it stretches the low half that follows.
  task automatic align_lanes(output realtime lag);
    realtime rise;
    @(posedge lane_clk[0]);
    rise = $realtime;
    @(posedge lane_clk[1]);
    lag = $realtime - rise;
    lane_shift[1] = 2 * lane_half[1] - lag;
    repeat (3) @(posedge lane_clk[0]);
    #(0.01);
    if (lane_rise[0] != lane_rise[1] || lane_clk[0] !== lane_clk[1]) begin
      model.error($sformatf("gaps: lane clocks not aligned, rising edges at %.3f and %.3f ns", lane_rise[0],
                            lane_rise[1]));
    end
  endtask

  // Check which lane goes first after an idle spell
  // A lone frame on one lane gives that lane the last turn. Two frames of equal length then leave both lanes'
  // pins on the same edges, and the frame of the other lane must be sent first.
  task automatic lane_turn(int alone_port, int first_port);
    int         second_port;
    lane_word_t word;
    lane_word_t pair[2][$];
    second_port = (first_port < 4) ? first_port + 4 : first_port - 4;

    // Send the lone frame and let the core idle
    void'(sources[alone_port].add_frame(64, llid_of(alone_port, 1), KIND_UNICAST, 0, 1));
    wait_quiet();

    // Queue the pair on both lanes in the same lane cycle
    void'(sources[first_port].add_frame(100, llid_of(first_port, 2), KIND_UNICAST, 0, 1));
    void'(sources[second_port].add_frame(100, llid_of(second_port, 2), KIND_UNICAST, 0, 1));
    while (sources[first_port].take(word)) pair[first_port / 4].push_back(word);
    while (sources[second_port].take(word)) pair[second_port / 4].push_back(word);
    if (pair[0].size() != pair[1].size()) model.error("gaps: the two frames differ in block count");
    start_ports = {};
    start_watch = 1;
    @(posedge lane_clk[0]);
    lane_raw[0] = pair[0];
    lane_raw[1] = pair[1];
    wait_quiet();
    start_watch = 0;

    // Compare the order of the first beats
    if (start_ports.size() != 2) begin
      model.error($sformatf("gaps: %0d first beats after the pair, expected 2", start_ports.size()));
    end else if (start_ports[0] != first_port || start_ports[1] != second_port) begin
      model.error($sformatf("gaps: after a lone port %0d frame, port %0d was sent before port %0d", alone_port,
                            start_ports[0], start_ports[1]));
    end else begin
      $display("gaps: after a lone port %0d frame, the pair went out as port %0d, then port %0d, at %0.0f ns",
               alone_port, start_ports[0], start_ports[1], $realtime);
    end
  endtask

  // Send bursts on both lanes with idle gaps between them
  // Both lanes run at 1.45 ns, so that together they fill nearly every core cycle. A gap of g cycles leaves out
  // ceil(g / 2) words of lane 0 and floor(g / 2) words of lane 1 from the same lane cycles, so that the lane FIFOs
  // are both empty for about g cycles. The crossings can move each gap's ends by a cycle.
  task automatic test_gaps();
    int gap_lengths[7] = '{1, 2, 3, 5, 8, 17, 120};
    realtime lag;
    mpcp_base = 32'hFFFF_F000;
    start_up();
    configure(8'hFF);
    first_frames();

    // Read every counter, so that the reads under traffic expect zero
    for (int port = 0; port < PORTS; port++) read_port_counters(port, "gaps: before the bursts");

    // Build the schedule with equal word counts on both lanes before each gap
    for (int round = 0; round < 6; round++) begin
      foreach (gap_lengths[position]) begin
        int gap;
        int burst;
        gap = gap_lengths[position];
        burst = 6 + 13 * ((position + round) % 5);
        burst_words(0, burst);
        burst_words(1, schedule[0].size() - schedule[1].size());
        repeat ((gap + 1) / 2) schedule[0].push_back(idle_word());
        repeat (gap / 2) schedule[1].push_back(idle_word());
      end
    end

    // Start lane 1 just after lane 0 takes its first word, so that each lane 1 word follows its lane 0 word
    schedule_on = '{0, 0};
    lane_half = '{0.725, 0.725};
    repeat (8) @(posedge clk_core);
    @(negedge lane_clk[0]);
    lane_raw[0] = schedule[0];
    #(lane_half[0] / 2 + 0.01);
    lane_raw[1] = schedule[1];
    $display("gaps: gaps of 1, 2, 3, 5, 8, 17 and 120 cycles, six rounds, %0d lane words from %0.0f ns",
             schedule[0].size(), $realtime);
    access_loop_on = 1;
    fork
      access_loop();
    join_none
    while (lane_raw[0].size() > 0 || lane_raw[1].size() > 0) @(posedge clk_core);
    access_loop_on = 0;
    while (!access_loop_done) @(posedge clk_core);

    // Send what is left of the frames that the schedule cut off
    schedule_on = '{1, 1};
    wait_quiet();
    model.settle();
    lane_half = '{0.8, 0.8};
    $display("gaps: bursts and gaps checked at %0.0f ns", $realtime);

    // Time the first frame after a long idle
    // The stream has been quiet for 200 cycles before each wait, so the first frame meets no contention.
    for (int trial = 0; trial < 4; trial++) begin
      int idle;
      int timed;
      idle = (trial == 1) ? 1000 : 100;
      repeat (idle) @(posedge clk_core);
      timed = model.latency_frames;
      case (trial)
        0: void'(sources[1].add_frame(64, llid_of(1, 0), KIND_UNICAST, 0, 1));
        1: void'(sources[6].add_frame(64, llid_of(6, 1), KIND_GROUP, 0, 1));
        2: void'(sources[3].add_frame(1500, llid_of(3, 2), KIND_UNICAST, 0, 1));
        default: begin
          void'(sources[2].add_frame(64, llid_of(2, 3), KIND_UNICAST, 0, 1));
          void'(sources[5].add_frame(64, llid_of(5, 3), KIND_UNICAST, 0, 1));
        end
      endcase
      wait_quiet();
      if (model.latency_frames == timed) begin
        model.error($sformatf("gaps: the first frame after %0d idle cycles was not timed", idle + 200));
      end else begin
        $display("gaps: first frame after %0d idle cycles, first beat %.1f cycles after its terminate word",
                 idle + 200, model.latency_last);
      end
    end

    // Run both lanes on the same edges for the lane turns, then move lane 1 back
    align_lanes(lag);
    lane_turn(4, 0);
    lane_turn(0, 4);
    lane_shift[1] = lag;
    final_checks();
  endtask

  // Map entries whose indices differ from index 0 in one bit
  function automatic logic [7:0] bit_index(int step);
    return (step == 0) ? 8'h00 : 8'(1 << (step - 1));
  endfunction

  function automatic logic [15:0] bit_llid(int port, int step);
    return {8'(8'h60 + port), bit_index(step)};
  endfunction

  function automatic logic [31:0] bit_entry(int port, int step);
    return {1'b1, 15'h0, 8'(8'h60 + port), 8'(8'h80 + 9 * port + step)};
  endfunction

  // Exercise tables, counters and interrupts
  task automatic test_counters();
    ufr_port_source source;
    logic [31:0]    value;
    logic [1:0]     response;
    realtime        first_time;
    realtime        last_time;
    realtime        write_accept;
    realtime        write_response;
    realtime        quiet;
    realtime        worst;
    int             uncertain;
    string          outcomes;
    int             index;
    int             rounds;
    octets_t        octets;
    ufr_port_source flood;
    longint         flood_end;
    logic [31:0]    saturated;
    start_up();
    configure(8'hFF);
    schedule_on[0] = 1;
    schedule_on[1] = 1;

    // Count entries 0 and 1 << k on every port
    // Entry k takes k + 1 frames, so two indices that share a bank word read the wrong counts.
    for (int port = 0; port < PORTS; port++) begin
      for (int step = 0; step < 9; step++) table_write(port, bit_index(step), bit_entry(port, step));
    end
    for (int port = 0; port < PORTS; port++) begin
      source = sources[port];
      for (int round = 0; round < 9; round++) begin
        for (int step = round; step < 9; step++) begin
          void'(source.add_frame(64 + 8 * (step % 3), bit_llid(port, step), KIND_UNICAST, 0, 0));
          source.add_idle(step % 2);
        end
      end
      source.add_idle(1);
      source.end_burst();
    end
    wait_quiet();
    model.settle();
    $display("counters: %0d frames counted on entries 0 and 1 << k at %0.0f ns", model.frames_delivered, $realtime);

    // Write to the counter registers
    reg_write(REG_TABLE_INDEX, {21'h0, 3'd3, bit_index(3)});
    axi_write(REG_COUNT_FRAMES_CLEAR, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== 2'b00) model.error($sformatf("counters: write to COUNT_FRAMES_CLEAR answered %b", response));
    axi_write(REG_COUNT_FRAMES, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== 2'b00) model.error($sformatf("counters: write to COUNT_FRAMES answered %b", response));
    for (int port = 0; port < PORTS; port++) begin
      for (int step = 0; step < 9; step++) check_entry(port, bit_index(step), 0, "counters: entry 0 and 1 << k");
    end
    $display("counters: entries read back at %0.0f ns", $realtime);

    // Time counter reads against a burst of updates
    // The queue of port 5 is filled behind a held stream, so the drain updates one entry as fast as it can.
    index = llid_of(5, 0)[7:0];
    reg_write(REG_TABLE_INDEX, {21'h0, 3'd5, 8'(index)});
    quiet = 0;
    for (int round = 0; round < 4; round++) begin
      axi_read(REG_COUNT_FRAMES, value, response);
      if (axi_response_time - axi_accept_time > quiet) quiet = axi_response_time - axi_accept_time;
    end
    stall_begin();
    for (int frame = 0; frame < DESC_ENTRIES - 1; frame++) begin
      void'(sources[5].add_frame(64, llid_of(5, 0), KIND_UNICAST, 0, frame == DESC_ENTRIES - 2));
    end
    wait_sent(5);
    fork
      stall_end();
    join_none
    while (stream_hold) @(posedge clk_core);
    worst = 0;
    for (int round = 0; round < 8; round++) begin
      axi_read(REG_COUNT_FRAMES, value, response);
      if (axi_response_time - axi_accept_time > worst) worst = axi_response_time - axi_accept_time;
    end
    $display("counters: COUNT_FRAMES answered within %.1f ns idle and %.1f ns under updates", quiet, worst);

    // Allow 8 core cycles of wait for the drain and one control cycle of sampling
    if (worst > quiet + 8 * core_period + 2 * core_period) begin
      model.error($sformatf("counters: COUNT_FRAMES took %.1f ns during updates, %.1f ns without", worst, quiet));
    end
    wait_quiet();
    model.settle();

    // Clear the drop interrupt across the last of a run of drops
    // Refused starts on disabled port 7 raise bit 2 once per lane cycle. Each run starts at a fixed lane phase, in
    // the first or second core cycle of a control cycle, and the clearing write moves one core cycle later every
    // two runs, so that some run meets the last event in the write's cycle. The pins cannot tell which run, so only
    // writes answered before the last start or accepted 40 cycles after it are judged.
    set_enable(8'h7F);
    reg_write(REG_IRQ_ENABLE, 32'h04);
    source = sources[7];
    source.add_idle(1);
    wait_sent(7);
    uncertain = 0;
    outcomes = "";
    for (int trial = 0; trial < 30; trial++) begin
      longint  words_before;
      realtime target;
      do @(negedge lane_clk[1]);
      while ($realtime - core_edge < 0.3 || $realtime - core_edge >= 0.49 || clk_ctrl !== 1'(trial % 2));
      words_before = lane_words[1];
      for (int block = 0; block < 16; block++) source.add_start(llid_of(7, 0));
      while (lane_words[1] == words_before) @(posedge clk_core);
      first_time = word_time[1];
      target = first_time + 23.0 + (trial / 2) * core_period;
      if (trial == 28) target = first_time + 1.0;
      if (trial == 29) target = first_time + 60.0 + 40 * core_period;
      if (target > $realtime) #(target - $realtime);
      axi_write(REG_IRQ_STATUS, 32'h04, 4'hF, response);
      write_accept = axi_accept_time;
      write_response = axi_response_time;
      while (lane_words[1] < words_before + 16) @(posedge clk_core);
      last_time = word_time[1];
      repeat (60) @(posedge clk_core);
      reg_read(REG_IRQ_STATUS, value);
      outcomes = {outcomes, (value[2] === 1'b1) ? "1" : "0"};
      if (write_response < last_time) begin
        if (value[2] !== 1'b1) model.error($sformatf("counters: bit 2 clear after drops that followed run %0d", trial));
      end else if (write_accept > last_time + 40 * core_period) begin
        if (value[2] !== 1'b0) model.error($sformatf("counters: bit 2 set after a clear that followed run %0d", trial));
      end else begin
        uncertain++;
      end
    end
    reg_write(REG_IRQ_STATUS, 32'h04);
    model.clear_irq(5'h04);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    $display("counters: bit 2 after each of 30 runs %s, %0d too close to judge", outcomes, uncertain);

    // Saturate UNALIGNED_BLOCKS on disabled port 2
    // Lane 0 runs at nearly one word per core cycle to reach 65,535 blocks in about 47 us.
    set_enable(8'h7B);
    lane_garbage = 0;
    lane_half[1] = 8.0;
    lane_half[0] = 0.36;
    repeat_word[0] = marker_word();
    repeat_word[0].codeword_start = 0;
    repeat_word[0].port = 2'd2;
    repeat_left[0] = 65540;
    $display("counters: 65,540 unaligned blocks on disabled port 2 from %0.0f ns", $realtime);
    while (repeat_left[0] > 0) @(posedge clk_core);
    repeat (60) @(posedge clk_core);
    lane_half[0] = 0.8;
    lane_half[1] = 0.8;
    lane_garbage = 1;
    read_port_counters(2, "counters: saturated");
    read_port_counters(2, "counters: after the saturated read");
    $display("counters: UNALIGNED_BLOCKS held at 65,535 and cleared by its read at %0.0f ns", $realtime);

    // Fill the queue of port 5 behind a held stream
    wait_quiet();
    model.settle();
    read_port_counters(5, "counters: before the queue-full flood");
    stall_begin();
    source = sources[5];
    value = '0;
    rounds = 0;
    while (value < DESC_ENTRIES && rounds < 40) begin
      model.queue_override[5] = 0;
      void'(source.add_frame(64, llid_of(5, rounds % 4), KIND_UNICAST, 0, 0));
      source.add_idle(1);
      wait_sent(5);
      reg_read(port_register(5, REG_QUEUE_LEVEL), value);
      rounds++;
    end
    if (value != DESC_ENTRIES) model.error($sformatf("counters: QUEUE_LEVEL of port 5 is %0d after %0d frames", value, rounds));
    source.end_burst();
    wait_sent(5);

    // Build ten codewords of minimum frames
    octets = build_frame(MIN_LENGTH, 5, 0, KIND_UNICAST, 0);
    flood = new(5);
    for (int frame = 0; frame < CODEWORD_BLOCKS; frame++) begin
      flood.add_start(llid_of(5, 0));
      for (int block = 0; block < MIN_LENGTH / 8; block++) flood.add_data(octets, 8 * block);
      flood.add_terminate(octets);
    end

    // Flood port 5 with frames that the full queue drops
    // The model sees none of these words, and the last one ends the burst, so that the port is unaligned again as the
    // model left it. A counter that wraps or saturates below 0xFFFF reads another value after the 21 extra drops.
    // Lane 1 then follows the core clock at one word a cycle, and lane 0 runs ten times slower with zero idle words,
    // because it carries nothing here.
    rounds = 2428;
    lane_intake[1] = 0;
    monitor_on = 0;
    lane_garbage = 0;
    lane_half[0] = 8.0;
    lane_half[1] = 0.36;
    flood_end = lane_words[1] + rounds * flood.blocks.size() + 1;
    $display("counters: %0d minimum frames to port 5 behind a full queue from %0.0f ns", rounds * CODEWORD_BLOCKS,
             $realtime);
    for (int round = 0; round < rounds; round++) begin
      foreach (flood.blocks[block]) lane_raw[1].push_back(flood.blocks[block]);
    end
    lane_raw[1].push_back(marker_word());
    lane_raw[1][$].port = 2'd1;
    lane_raw[1][$].burst_end = 1;
    lane_locked[1] = 1;
    repeat (4) @(posedge lane_clk[1]);
    lane_direct[1] = 1;
    while (lane_words[1] < flood_end) #(50.0);
    lane_direct[1] = 0;
    #(10.0);
    lane_locked[1] = 0;
    repeat (2 * PIPE_CYCLES) @(posedge clk_core);
    lane_half[0] = 0.8;
    lane_half[1] = 0.8;
    lane_garbage = 1;
    lane_intake[1] = 1;
    monitor_on = 1;
    model.irq_must[IRQ_DROP] = 1;

    // Read the saturated counter twice
    reg_read(port_register(5, 12'(4 * CNT_QUEUE_FULL)), saturated);
    reg_read(port_register(5, 12'(4 * CNT_QUEUE_FULL)), value);
    $display("counters: port 5 DROP_QUEUE_FULL read %08h, then %08h after the read that cleared it", saturated, value);
    if (saturated !== 32'h0000_FFFF) model.error($sformatf("counters: DROP_QUEUE_FULL of port 5 saturated at %08h", saturated));
    if (value !== 32'h0) model.error($sformatf("counters: DROP_QUEUE_FULL of port 5 reads %08h after its clear", value));
    read_port_counters(5, "counters: after the queue-full flood");
    stall_end();
    wait_quiet();
    model.settle();
    $display("counters: frames held in the queue of port 5 delivered at %0.0f ns", $realtime);

    // Reset the core with entries and counts in place
    wait_quiet();
    model.settle();
    for (int port = 0; port < PORTS; port++) read_port_counters(port, "counters: before the core reset");
    $display("counters: core reset with tables and counters loaded at %0.0f ns", $realtime);
    core_reset_assert();
    repeat (20) @(posedge clk_core);
    core_reset_release();
    lane_intake[0] = 1;
    lane_intake[1] = 1;
    wait_clear();

    // Read every entry that was written before the reset
    for (int port = 0; port < PORTS; port++) begin
      for (int step = 0; step < 13; step++) begin
        logic [7:0] entry;
        entry = (step < 9) ? bit_index(step) : llid_of(port, step - 9)[7:0];
        reg_write(REG_TABLE_INDEX, {21'h0, 3'(port), entry});
        reg_expect(REG_LLID_ENTRY, 32'h0, "counters: LLID_ENTRY after the clear");
        check_entry(port, entry, 0, "counters: entry after the clear");
      end
    end

    // Write one port's entry and read the others
    table_write(3, 8'h5C, 32'h8000_6C3A);
    for (int port = 0; port < PORTS; port++) begin
      reg_write(REG_TABLE_INDEX, {21'h0, 3'(port), 8'h5C});
      reg_expect(REG_LLID_ENTRY, (port == 3) ? 32'h8000_6C3A : 32'h0, "counters: LLID_ENTRY of one port");
    end
    $display("counters: tables and counters read zero after the clear at %0.0f ns", $realtime);

    // Send frames whose entries the clear removed
    reg_write(REG_DEFAULT_QUEUE, {24'h0, MISS_QUEUE});
    model.default_queue = MISS_QUEUE;
    set_enable(8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      void'(sources[port].add_frame(64, llid_of(port, port % 4), KIND_UNICAST, 0, 0));
      void'(sources[port].add_frame(80, bit_llid(port, port + 1), KIND_UNICAST, 0, 1));
    end
    final_checks();
  endtask

  // Select the run and start the watchdog
  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.709;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    model = new(core_period);
    model.self_test();
    for (int port = 0; port < PORTS; port++) sources[port] = new(port);
    limit = (test_name == "counters") ? 700000.0 : (test_name == "mix" || test_name == "errors") ? 60000.0 : 30000.0;
    if (test_name == "overflow") begin
      lane_half[0] = 0.5;
      lane_half[1] = 0.5;
      time_window = 48;
      model.commit_cycles = 48;
      model.latency_limit = 0;
    end
    $display("%s: core period %.3f ns, control %.3f ns, lanes %.3f and %.3f ns", test_name, core_period,
             2 * core_period, 2 * lane_half[0], 2 * lane_half[1]);
    clocks_go = 1;
    fork
      begin
        #(limit);
        model.error($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    join_none
    case (test_name)
      "sustained":   test_sustained();
      "idle":        test_idle();
      "errors":      test_errors();
      "overflow":    test_overflow();
      "reset_core":  test_reset_core();
      "reset_ctrl":  test_reset_ctrl();
      "reset_lane":  test_reset_lane();
      "registers":   test_registers();
      "backpressure": test_backpressure();
      "mix":         test_mix();
      "gaps":        test_gaps();
      "counters":    test_counters();
      default:       model.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
