// Four-state reset testbench

`timescale 1ns/1ps

module ufr_xreset_tb;

  localparam realtime CoreHigh  = 0.354;
  localparam realtime CoreLow   = 0.355;
  localparam realtime LaneHalf  = 0.8;
  localparam realtime ResetTime = 20.0;
  localparam int      WaitLimit = 4000;
  localparam int      ReportLimit = 10;

  localparam logic [11:0] RegId         = 12'h000;
  localparam logic [11:0] RegPortEnable = 12'h004;
  localparam logic [11:0] RegStatus     = 12'h010;
  localparam logic [31:0] IdValue       = 32'h5546_5201;

  // Clocks and resets
  logic       clk_core = 0;
  logic       clk_ctrl = 0;
  logic [1:0] lane_clk = '0;
  logic       rst_core_n = 0;
  logic       rst_ctrl_n = 0;
  logic [1:0] rst_lane_n = '0;

  // Inputs
  logic [35:0] lane_pins[2] = '{36'h0, 36'h0};
  logic [31:0] mpcp_time = '0;
  logic        pb_ready = 1;
  logic        axi_awvalid = 0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = 4'hF;
  logic        axi_arvalid = 0;
  logic [11:0] axi_araddr = '0;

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
    .s_axil_bready_i  (1'b1),
    .s_axil_bresp_o   (s_axil_bresp_o),
    .s_axil_arvalid_i (axi_arvalid),
    .s_axil_arready_o (s_axil_arready_o),
    .s_axil_araddr_i  (axi_araddr),
    .s_axil_arprot_i  (3'b000),
    .s_axil_rvalid_o  (s_axil_rvalid_o),
    .s_axil_rready_i  (1'b1),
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

  // Run the core clock, with the control clock rising on every second core edge
  initial begin
    #1.0;
    forever begin
      clk_core = 1;
      clk_ctrl = ~clk_ctrl;
      #(CoreHigh);
      clk_core = 0;
      #(CoreLow);
    end
  end

  // Run the lane clocks at their own phases
  initial begin
    #0.237;
    forever begin
      lane_clk[0] = ~lane_clk[0];
      #(LaneHalf);
    end
  end

  initial begin
    #0.591;
    forever begin
      lane_clk[1] = ~lane_clk[1];
      #(LaneHalf);
    end
  end

  always @(negedge clk_core) begin
    mpcp_time <= mpcp_time + 32'd1;
  end

  // Drive each half word midway between lane clock edges
  logic [71:0] lane_queue[2][$];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_driver
    logic [71:0] word = '0;
    initial begin
      forever begin
        @(posedge lane_clk[lane]);
        #(LaneHalf / 2);
        lane_pins[lane] = word[35:0];
        @(negedge lane_clk[lane]);
        #(LaneHalf / 2);
        word = lane_queue[lane].size() > 0 ? lane_queue[lane].pop_front() : 72'h0;
        lane_pins[lane] = word[71:36];
      end
    end
  end

  // Frame octets and FCS
  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] octet);
    crc = crc ^ {24'h0, octet};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [71:0] lane_word(int port, bit codeword_start, logic [1:0] header, logic [63:0] payload);
    return {1'b1, 1'b0, 1'b0, codeword_start, 2'(port % 4), header, payload};
  endfunction

  // Queue one codeword of 27 blocks that carries a 64-octet frame
  task automatic send_frame(int port, logic [15:0] llid);
    logic [7:0]  octets[64];
    logic [31:0] crc;
    logic [63:0] payload;
    int          lane;
    lane = port / 4;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 60; index++) begin
      octets[index] = index == 0 ? 8'h02 : 8'(index * 7 + port);
      crc = crc32_update(crc, octets[index]);
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) begin
      octets[60 + index] = crc[8 * index +: 8];
    end
    lane_queue[lane].push_back(lane_word(port, 1, 2'b10, {8'hD5, llid[7:0], llid[15:8], 32'h5555_5555, 8'h78}));
    for (int block = 0; block < 8; block++) begin
      for (int index = 0; index < 8; index++) begin
        payload[8 * index +: 8] = octets[8 * block + index];
      end
      lane_queue[lane].push_back(lane_word(port, 0, 2'b01, payload));
    end
    lane_queue[lane].push_back(lane_word(port, 0, 2'b10, 64'h87));
    for (int block = 10; block < 27; block++) begin
      lane_queue[lane].push_back(lane_word(port, 0, 2'b10, 64'h1E));
    end
  endtask

  // Count delivered frames
  int frames_seen = 0;

  always @(posedge clk_core) begin
    if (pb_valid_o === 1'b1 && pb_ready === 1'b1 && pb_sop_o === 1'b1) begin
      frames_seen <= frames_seen + 1;
    end
  end

  // Look for unknown outputs in the middle of every core cycle
  //
  // The control outputs must be known in every cycle, because the packet
  // buffer, the AXI4-Lite master and the interrupt controller act on them
  // whatever else they carry: the stream valid and frame delimiters, the
  // AXI4-Lite ready and valid outputs, and the interrupt. Data outputs count
  // only while their valid is high. scan_out_o carries nothing in
  // functional mode and is not checked.
  bit      checking = 0;
  longint  samples = 0;
  longint  unknown_samples = 0;
  longint  data_samples = 0;
  int      errors = 0;

  task automatic expect_known(string name, bit unknown);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= ReportLimit) begin
        $display("xreset: %s unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      expect_known("pb_valid_o", $isunknown(pb_valid_o));
      expect_known("pb_sop_o", $isunknown(pb_sop_o));
      expect_known("pb_eop_o", $isunknown(pb_eop_o));
      expect_known("s_axil_awready_o", $isunknown(s_axil_awready_o));
      expect_known("s_axil_wready_o", $isunknown(s_axil_wready_o));
      expect_known("s_axil_bvalid_o", $isunknown(s_axil_bvalid_o));
      expect_known("s_axil_arready_o", $isunknown(s_axil_arready_o));
      expect_known("s_axil_rvalid_o", $isunknown(s_axil_rvalid_o));
      expect_known("irq_o", $isunknown(irq_o));
      if (pb_valid_o === 1'b1) begin
        data_samples++;
        expect_known("pb_data_o", $isunknown(pb_data_o));
        expect_known("pb_empty_o", $isunknown(pb_empty_o));
        expect_known("pb_port_o", $isunknown(pb_port_o));
        expect_known("pb_llid_o", $isunknown(pb_llid_o));
        expect_known("pb_queue_o", $isunknown(pb_queue_o));
        expect_known("pb_status_o", $isunknown(pb_status_o));
        expect_known("pb_time_o", $isunknown(pb_time_o));
      end
      if (s_axil_bvalid_o === 1'b1) begin
        data_samples++;
        expect_known("s_axil_bresp_o", $isunknown(s_axil_bresp_o));
      end
      if (s_axil_rvalid_o === 1'b1) begin
        data_samples++;
        expect_known("s_axil_rdata_o", $isunknown(s_axil_rdata_o));
        expect_known("s_axil_rresp_o", $isunknown(s_axil_rresp_o));
      end
    end
  end

  task automatic fail(string message);
    errors++;
    $display("xreset: error: %s at %0.3f ns", message, $realtime);
  endtask

  // AXI4-Lite master
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk_core);
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_awaddr = address;
    axi_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (s_axil_awready_o !== 1'b1 && waited < WaitLimit);
    @(negedge clk_core);
    axi_awvalid = 0;
    axi_wvalid = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (s_axil_bvalid_o !== 1'b1 && waited < WaitLimit);
    response = s_axil_bresp_o;
    if (waited >= WaitLimit) fail($sformatf("write of 0x%03h not answered", address));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk_core);
    axi_arvalid = 1;
    axi_araddr = address;
    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (s_axil_arready_o !== 1'b1 && waited < WaitLimit);
    @(negedge clk_core);
    axi_arvalid = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (s_axil_rvalid_o !== 1'b1 && waited < WaitLimit);
    data = s_axil_rdata_o;
    response = s_axil_rresp_o;
    if (waited >= WaitLimit) fail($sformatf("read of 0x%03h not answered", address));
  endtask

  // Read the identifier, wait for the table clear and enable every port
  task automatic start_core();
    logic [31:0] data;
    logic [1:0]  response;
    int          polls;
    axi_read(RegId, data, response);
    if (data !== IdValue || response !== 2'b00) fail($sformatf("ID read 0x%08h, response %0d", data, response));
    polls = 0;
    do begin
      axi_read(RegStatus, data, response);
      polls++;
    end while (data[0] !== 1'b0 && polls < 200);
    if (data[0] !== 1'b0) fail("the table clear never ended");
    axi_write(RegPortEnable, 32'hFF, response);
    if (response !== 2'b00) fail($sformatf("PORT_ENABLE write response %0d", response));
  endtask

  // Send one frame on each lane and wait for both on the stream
  task automatic pass_frames(string phase);
    int frames_before;
    int waited;
    frames_before = frames_seen;
    send_frame(1, 16'h0101);
    send_frame(6, 16'h0606);
    waited = 0;
    while (frames_seen < frames_before + 2 && waited < WaitLimit) begin
      @(posedge clk_core);
      waited++;
    end
    if (frames_seen < frames_before + 2) fail($sformatf("%s: %0d of 2 frames delivered", phase, frames_seen - frames_before));
    $display("xreset: %s: %0d frames delivered by %0.1f ns", phase, frames_seen - frames_before, $realtime);
  endtask

  task automatic pulse_reset(string domain);
    $display("xreset: %s reset alone at %0.1f ns", domain, $realtime);
    case (domain)
      "core":    rst_core_n = 0;
      "control": rst_ctrl_n = 0;
      "lane 0":  rst_lane_n[0] = 0;
      default:   rst_lane_n[1] = 0;
    endcase
    #(ResetTime);
    rst_core_n = 1;
    rst_ctrl_n = 1;
    rst_lane_n = 2'b11;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    // Hold every reset with the clocks running, then release
    $display("xreset: all resets low for %0.1f ns with clocks running", ResetTime);
    #(ResetTime);
    checking = 1;
    rst_core_n = 1;
    rst_ctrl_n = 1;
    rst_lane_n = 2'b11;
    $display("xreset: resets released at %0.1f ns, checking outputs from here", $realtime);
    start_core();
    pass_frames("after the first reset");

    // Reset the core with frames on both lanes
    send_frame(2, 16'h0202);
    send_frame(5, 16'h0505);
    #(15.0);
    pulse_reset("core");
    axi_read(RegId, data, response);
    start_core();
    pass_frames("after the core reset");

    pulse_reset("control");
    axi_read(RegId, data, response);
    if (data !== IdValue || response !== 2'b00) fail("first read after the control reset");
    pass_frames("after the control reset");

    send_frame(0, 16'h0000);
    #(10.0);
    pulse_reset("lane 0");
    #(60.0);
    pass_frames("after the lane 0 reset");

    send_frame(7, 16'h0707);
    #(10.0);
    pulse_reset("lane 1");
    #(60.0);
    pass_frames("after the lane 1 reset");

    repeat (50) @(posedge clk_core);
    checking = 0;

    $display("xreset: %0d cycles checked, %0d data samples with valid high, %0d frames delivered",
             samples, data_samples, frames_seen);
    $display("FIGURE xreset_unknown_samples %0d", unknown_samples);
    if (unknown_samples == 0 && errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $error("%0d unknown output samples, %0d other errors", unknown_samples, errors);
      $display("XRESET FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20000.0);
    $error("watchdog: still running at %0.1f ns", $realtime);
    $display("XRESET FAIL");
    $finish;
  end

endmodule
