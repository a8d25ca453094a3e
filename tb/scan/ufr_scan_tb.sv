// Scan shift testbench

`timescale 1ns / 1ps

module ufr_scan_tb;

  localparam int  Chains = 16;
  localparam real Period = 5.0;
  localparam int  RampBits = 32;
  localparam int  PatternBits = 64;
  localparam int  ReportLimit = 4;

  logic        scan_clock;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // One entry a chain: length in bits 31:16, falling-edge flops in 15:8,
  // output inverted in bit 0
  logic [31:0] chain_table [Chains];
  int          latency [Chains];
  int          checked [Chains];
  int          mismatches [Chains];
  string       table_file;
  int          cycles;
  int          failures;

  // Shift mode: the scan clock on every clock port, resets released
  ufr u_dut (
    .clk_core_i       (scan_clock),
    .rst_core_ni      (1'b1),
    .clk_ctrl_i       (scan_clock),
    .rst_ctrl_ni      (1'b1),
    .s_axil_awvalid_i (1'b0),
    .s_axil_awready_o (),
    .s_axil_awaddr_i  (12'd0),
    .s_axil_awprot_i  (3'd0),
    .s_axil_wvalid_i  (1'b0),
    .s_axil_wready_o  (),
    .s_axil_wdata_i   (32'd0),
    .s_axil_wstrb_i   (4'd0),
    .s_axil_bvalid_o  (),
    .s_axil_bready_i  (1'b0),
    .s_axil_bresp_o   (),
    .s_axil_arvalid_i (1'b0),
    .s_axil_arready_o (),
    .s_axil_araddr_i  (12'd0),
    .s_axil_arprot_i  (3'd0),
    .s_axil_rvalid_o  (),
    .s_axil_rready_i  (1'b0),
    .s_axil_rdata_o   (),
    .s_axil_rresp_o   (),
    .irq_o            (),
    .mpcp_time_i      (32'd0),
    .lane0_clk_i      (scan_clock),
    .rst_lane0_ni     (1'b1),
    .lane0_data_i     (36'd0),
    .lane1_clk_i      (scan_clock),
    .rst_lane1_ni     (1'b1),
    .lane1_data_i     (36'd0),
    .pb_valid_o       (),
    .pb_ready_i       (1'b0),
    .pb_data_o        (),
    .pb_sop_o         (),
    .pb_eop_o         (),
    .pb_empty_o       (),
    .pb_port_o        (),
    .pb_llid_o        (),
    .pb_queue_o       (),
    .pb_status_o      (),
    .pb_time_o        (),
    .scan_en_i        (1'b1),
    .scan_mode_i      (1'b1),
    .scan_in_i        (scan_in),
    .scan_out_o       (scan_out)
  );

  // Pattern bit of a chain: 0011 repeating, then a one at a position of its
  // own, so that a chain that is too short or too long, or that reaches
  // another chain's output, is caught
  function automatic logic pattern_bit(int chain, int position);
    if (position < RampBits) begin
      return position % 4 >= 2;
    end
    return position == RampBits + chain;
  endfunction

  initial begin
    scan_clock = 1'b0;
    scan_in    = '0;
    failures   = 0;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      table_file = "chains.hex";
    end
    $readmemh(table_file, chain_table);
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (chain_table[chain][31:16] == 16'd0) begin
        $fatal(1, "chain %0d has no length in %s", chain, table_file);
      end

      // A chain that begins with falling-edge flops takes its first bit half
      // a cycle after the tester drives it, so it delivers one cycle sooner
      latency[chain]    = int'(chain_table[chain][31:16]) - (chain_table[chain][15:8] != 8'd0 ? 1 : 0);
      checked[chain]    = 0;
      mismatches[chain] = 0;
      if (latency[chain] + PatternBits > cycles) begin
        cycles = latency[chain] + PatternBits;
      end
      $display("chain %2d: %5d flops, %2d falling-edge, output %s, pattern due after %0d cycles",
               chain, chain_table[chain][31:16], chain_table[chain][15:8],
               chain_table[chain][0] ? "inverted" : "true", latency[chain]);
    end
    $display("scan flush: %0d shift cycles at %0.1f ns", cycles, Period);

    // Shift: drive a quarter period after the rising edge, strobe at half
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clock = 1'b1;
      #(Period / 4);
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = cycle < PatternBits ? pattern_bit(chain, cycle) : 1'b0;
      end
      #(Period / 4);
      for (int chain = 0; chain < Chains; chain++) begin
        int position;
        logic expected;
        position = cycle - latency[chain];
        if (position >= 0 && position < PatternBits) begin
          expected = pattern_bit(chain, position) ^ chain_table[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < ReportLimit) begin
              $display("mismatch: chain %0d, cycle %0d, pattern bit %0d: scan_out %b, expected %b",
                       chain, cycle, position, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      scan_clock = 1'b0;
      #(Period / 2);
      if ((cycle + 1) % 400 == 0) begin
        $display("shift cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d: %0d bits checked, %0d mismatches", chain, checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != PatternBits) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failures, Chains);
    end
    $display("SCAN FLUSH PASS: %0d chains", Chains);
    $finish;
  end

endmodule
