// Register file

module ufr_regs (
  input  logic             clk_i,
  input  logic             free_clk_i,
  input  logic             rst_ni,

  // requests from the AXI4-Lite engine
  input  logic             host_req_i,
  input  logic             host_write_i,
  // Address bits 1:0 and unlisted data bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      host_addr_i,
  input  logic [31:0]      host_wdata_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             host_rsp_o,
  output logic             host_err_o,
  output logic [31:0]      host_rdata_o,
  output logic             host_busy_o,
  output logic             busy_o,
  input  logic             ctrl_phase_i,
  output logic             irq_o,

  // configuration
  output logic [7:0]       port_enable_o,
  output logic [11:0]      max_length_o,
  output logic [7:0]       default_queue_o,

  // table port to the drain
  output logic             tbl_req_o,
  output logic [1:0]       tbl_op_o,
  output logic [2:0]       tbl_port_o,
  output logic [7:0]       tbl_index_o,
  output logic [31:0]      tbl_wdata_o,
  input  logic             tbl_ack_i,
  input  logic [63:0]      tbl_rdata_i,
  input  logic             clear_busy_i,

  // count events
  input  logic             dec_event_valid_i,
  input  logic [2:0]       dec_event_port_i,
  input  logic [3:0]       dec_event_counter_i,
  input  logic             buf_event_valid_i,
  input  logic [2:0]       buf_event_port_i,
  input  logic [3:0]       buf_event_counter_i,
  input  logic             drain_event_valid_i,
  input  logic [2:0]       drain_event_port_i,
  input  logic [3:0]       drain_event_counter_i,
  input  logic [1:0]       fifo_overflow_i,

  // buffer state
  input  logic [7:0][8:0]  free_words_i,
  input  logic [7:0][4:0]  queue_level_i,

  input  logic             scan_en_i
);

  localparam logic [31:0] IdValue        = 32'h5546_5201;
  localparam logic [11:0] MaxLengthReset = 12'd2000;
  localparam logic [3:0]  LlidMiss       = 4'd9;
  localparam int          PortCounters   = 10;

  typedef enum logic [4:0] {
    RegId,
    RegPortEnable,
    RegMaxLength,
    RegDefaultQueue,
    RegStatus,
    RegIrqStatus,
    RegIrqEnable,
    RegTableIndex,
    RegLlidEntry,
    RegCountFrames,
    RegCountFramesClear,
    RegOctetsLow,
    RegOctetsHigh,
    RegLaneOverflow,
    RegDrop,
    RegFreeWords,
    RegQueueLevel,
    RegNone
  } register_e;

  // Track the control clock phase
  //
  // A request stays up for two core cycles. It is taken only in the first,
  // which phase_first_q marks, so that a read-and-clear acts once.
  logic phase_q;
  logic phase_first_q;
  logic take;

  // Track the phase on the free clock, so that it is right in the first
  // cycle after the root gate opens
  always_ff @(posedge free_clk_i) begin
    phase_q       <= ctrl_phase_i;
    phase_first_q <= ctrl_phase_i == phase_q;
  end

  assign take = host_req_i & phase_first_q;

  // Decode the address
  logic [9:0] host_word;
  logic [9:0] port_word;
  register_e  decode_register;

  assign host_word = host_addr_i[11:2];
  assign port_word = host_word - 10'd64;

  always_comb begin
    decode_register = RegNone;
    case (host_word)
      10'h000: decode_register = RegId;
      10'h001: decode_register = RegPortEnable;
      10'h002: decode_register = RegMaxLength;
      10'h003: decode_register = RegDefaultQueue;
      10'h004: decode_register = RegStatus;
      10'h005: decode_register = RegIrqStatus;
      10'h006: decode_register = RegIrqEnable;
      10'h008: decode_register = RegTableIndex;
      10'h009: decode_register = RegLlidEntry;
      10'h00A: decode_register = RegCountFrames;
      10'h00B: decode_register = RegCountFramesClear;
      10'h00C: decode_register = RegOctetsLow;
      10'h00D: decode_register = RegOctetsHigh;
      10'h010: decode_register = RegLaneOverflow;
      default: begin
        if (port_word < 10'd128) begin
          if (port_word[3:0] < 4'(PortCounters)) begin
            decode_register = RegDrop;
          end else if (port_word[3:0] == 4'd10) begin
            decode_register = RegFreeWords;
          end else if (port_word[3:0] == 4'd11) begin
            decode_register = RegQueueLevel;
          end
        end
      end
    endcase
  end

  // Capture the request
  logic        request_clk;
  logic        request_write_q;
  register_e   request_register_q;
  logic [2:0]  request_port_q;
  logic [3:0]  request_counter_q;
  logic [16:0] request_data_q;

  ufr_clock_gate u_request_gate (
    .clk_i     (clk_i),
    .en_i      (take),
    .test_en_i (scan_en_i),
    .gclk_o    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q    <= host_write_i;
    request_register_q <= decode_register;
    request_port_q     <= port_word[6:4];
    request_counter_q  <= port_word[3:0];
    request_data_q     <= {host_wdata_i[31], host_wdata_i[15:0]};
  end

  // Decode the gate enables a cycle ahead
  //
  // Gate enables must come from flops, so they are decoded from the raw
  // request and event inputs. Every gate is also open while rst_ni is low,
  // because the reset is synchronous and must reach the gated flops.
  logic       exec_q;
  logic       config_gate_q;
  logic       lane_gate_q;
  logic [7:0] count_gate_q;
  logic       config_decode;
  logic [7:0] event_ports;
  logic [7:0] clear_ports;

  assign config_decode = decode_register inside {RegPortEnable, RegMaxLength, RegDefaultQueue,
                                                 RegIrqEnable, RegTableIndex};

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      event_ports[port] = dec_event_valid_i & (dec_event_port_i == 3'(port))
                        | buf_event_valid_i & (buf_event_port_i == 3'(port))
                        | drain_event_valid_i & (drain_event_port_i == 3'(port));
      clear_ports[port] = take & !host_write_i & (decode_register == RegDrop)
                        & (port_word[6:4] == 3'(port));
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      exec_q        <= 1'b0;
      config_gate_q <= 1'b0;
      lane_gate_q   <= 1'b0;
      count_gate_q  <= '0;
    end else begin
      exec_q        <= take;
      config_gate_q <= take & host_write_i & config_decode;
      lane_gate_q   <= |fifo_overflow_i
                     | take & !host_write_i & (decode_register == RegLaneOverflow);
      count_gate_q  <= event_ports | clear_ports;
    end
  end

  // Register the count events
  logic       dec_valid_q;
  logic [2:0] dec_port_q;
  logic [3:0] dec_counter_q;
  logic       buf_valid_q;
  logic [2:0] buf_port_q;
  logic [3:0] buf_counter_q;
  logic       drain_valid_q;
  logic [2:0] drain_port_q;
  logic [3:0] drain_counter_q;
  logic [1:0] overflow_q;
  logic       clear_busy_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      dec_valid_q   <= 1'b0;
      buf_valid_q   <= 1'b0;
      drain_valid_q <= 1'b0;
      overflow_q    <= '0;
      clear_busy_q  <= 1'b0;
    end else begin
      dec_valid_q   <= dec_event_valid_i;
      buf_valid_q   <= buf_event_valid_i;
      drain_valid_q <= drain_event_valid_i;
      overflow_q    <= fifo_overflow_i;
      clear_busy_q  <= clear_busy_i;
    end
  end

  always_ff @(posedge clk_i) begin
    dec_port_q      <= dec_event_port_i;
    dec_counter_q   <= dec_event_counter_i;
    buf_port_q      <= buf_event_port_i;
    buf_counter_q   <= buf_event_counter_i;
    drain_port_q    <= drain_event_port_i;
    drain_counter_q <= drain_event_counter_i;
  end

  // Decode the execute cycle
  logic config_write;
  logic read_clear;
  logic table_start;
  logic register_done;
  logic table_done;

  assign config_write  = exec_q & request_write_q;
  assign read_clear    = exec_q & !request_write_q;
  assign table_start   = exec_q & ((request_register_q == RegLlidEntry)
                       | !request_write_q & (request_register_q inside {RegCountFrames,
                                                                        RegCountFramesClear}));
  assign register_done = exec_q & !table_start;
  assign table_done    = tbl_req_o & tbl_ack_i;

  // Count drops, one clock gate per port
  logic [7:0][PortCounters-1:0][15:0] drop_count;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic port_clk;

    ufr_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (count_gate_q[port] | !rst_ni),
      .test_en_i (scan_en_i),
      .gclk_o    (port_clk)
    );

    for (genvar counter = 0; counter < PortCounters; counter++) begin : g_counter
      logic       dec_hit;
      logic       buf_hit;
      logic       drain_hit;
      logic [1:0] step;
      logic       clear;

      assign dec_hit   = dec_valid_q & (dec_port_q == 3'(port)) & (dec_counter_q == 4'(counter));
      assign buf_hit   = buf_valid_q & (buf_port_q == 3'(port)) & (buf_counter_q == 4'(counter));
      assign drain_hit = drain_valid_q & (drain_port_q == 3'(port))
                       & (drain_counter_q == 4'(counter));
      assign step      = 2'(dec_hit) + 2'(buf_hit) + 2'(drain_hit);
      assign clear     = read_clear & (request_register_q == RegDrop)
                       & (request_port_q == 3'(port)) & (request_counter_q == 4'(counter));

      ufr_saturating_counter #(
        .WIDTH      (16),
        .STEP_WIDTH (2)
      ) u_counter (
        .clk_i   (port_clk),
        .rst_ni  (rst_ni),
        .clear_i (clear),
        .step_i  (step),
        .count_o (drop_count[port][counter])
      );
    end
  end

  // Count lane overflows
  logic             lane_clk;
  logic             lane_clear;
  logic [1:0][15:0] lane_overflow;

  assign lane_clear = read_clear & (request_register_q == RegLaneOverflow);

  ufr_clock_gate u_lane_gate (
    .clk_i     (clk_i),
    .en_i      (lane_gate_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (lane_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    ufr_saturating_counter #(
      .WIDTH      (16),
      .STEP_WIDTH (1)
    ) u_counter (
      .clk_i   (lane_clk),
      .rst_ni  (rst_ni),
      .clear_i (lane_clear),
      .step_i  (overflow_q[lane]),
      .count_o (lane_overflow[lane])
    );
  end

  // Write the configuration
  logic        config_clk;
  logic [7:0]  port_enable_q;
  logic [11:0] max_length_q;
  logic [7:0]  default_queue_q;
  logic [4:0]  irq_enable_q;
  logic [10:0] table_index_q;

  ufr_clock_gate u_config_gate (
    .clk_i     (clk_i),
    .en_i      (config_gate_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_ni) begin
      port_enable_q   <= '0;
      max_length_q    <= MaxLengthReset;
      default_queue_q <= '0;
      irq_enable_q    <= '0;
      table_index_q   <= '0;
    end else if (config_write) begin
      case (request_register_q)
        RegPortEnable:   port_enable_q   <= request_data_q[7:0];
        RegMaxLength:    max_length_q    <= request_data_q[11:0];
        RegDefaultQueue: default_queue_q <= request_data_q[7:0];
        RegIrqEnable:    irq_enable_q    <= request_data_q[4:0];
        RegTableIndex:   table_index_q   <= request_data_q[10:0];
        default: ;
      endcase
    end
  end

  assign port_enable_o   = port_enable_q;
  assign max_length_o    = max_length_q;
  assign default_queue_o = default_queue_q;

  // Collect interrupts
  //
  // An event wins over a clearing write to the same bit in the same cycle.
  logic [4:0] irq_status_q;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;
  logic       irq_q;

  always_comb begin
    irq_set[1:0] = overflow_q;
    irq_set[2]   = dec_valid_q & !dec_counter_q[3]
                 | buf_valid_q & !buf_counter_q[3]
                 | drain_valid_q & !drain_counter_q[3];
    irq_set[3]   = dec_valid_q & (dec_counter_q == LlidMiss)
                 | buf_valid_q & (buf_counter_q == LlidMiss)
                 | drain_valid_q & (drain_counter_q == LlidMiss);
    irq_set[4]   = clear_busy_q & !clear_busy_i;
    irq_clear    = '0;
    if (config_write && request_register_q == RegIrqStatus) begin
      irq_clear = request_data_q[4:0];
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= irq_status_q & ~irq_clear | irq_set;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq_o = irq_q;

  // Drive the table port
  logic tbl_wait_q;
  logic tbl_req_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      tbl_wait_q <= 1'b0;
      tbl_req_q  <= 1'b0;
    end else begin
      tbl_wait_q <= (table_start | tbl_wait_q) & clear_busy_i;
      if (table_done) begin
        tbl_req_q <= 1'b0;
      end else if ((table_start | tbl_wait_q) & !clear_busy_i) begin
        tbl_req_q <= 1'b1;
      end
    end
  end

  assign tbl_req_o   = tbl_req_q;
  assign tbl_port_o  = table_index_q[10:8];
  assign tbl_index_o = table_index_q[7:0];
  assign tbl_wdata_o = {request_data_q[16], 15'b0, request_data_q[15:0]};

  always_comb begin
    case (request_register_q)
      RegCountFrames:      tbl_op_o = 2'd2;
      RegCountFramesClear: tbl_op_o = 2'd3;
      default:             tbl_op_o = {1'b0, request_write_q};
    endcase
  end

  // Select the read data
  logic [31:0] read_data;
  logic [31:0] table_data;
  logic        table_count;
  logic [39:0] octets_q;

  always_comb begin
    read_data = '0;
    case (request_register_q)
      RegId:           read_data       = IdValue;
      RegPortEnable:   read_data[7:0]  = port_enable_q;
      RegMaxLength:    read_data[11:0] = max_length_q;
      RegDefaultQueue: read_data[7:0]  = default_queue_q;
      RegStatus:       read_data[0]    = clear_busy_i;
      RegIrqStatus:    read_data[4:0]  = irq_status_q;
      RegIrqEnable:    read_data[4:0]  = irq_enable_q;
      RegTableIndex:   read_data[10:0] = table_index_q;
      RegOctetsLow:    read_data       = octets_q[31:0];
      RegOctetsHigh:   read_data[7:0]  = octets_q[39:32];
      RegLaneOverflow: read_data       = lane_overflow;
      RegDrop: begin
        for (int counter = 0; counter < PortCounters; counter++) begin
          if (request_counter_q == 4'(counter)) begin
            read_data[15:0] = drop_count[request_port_q][counter];
          end
        end
      end
      RegFreeWords:    read_data[8:0]  = free_words_i[request_port_q];
      RegQueueLevel:   read_data[4:0]  = queue_level_i[request_port_q];
      default: ;
    endcase
  end

  assign table_count = tbl_op_o[1];

  always_comb begin
    table_data = '0;
    if (table_count) begin
      table_data[23:0] = tbl_rdata_i[63:40];
    end else if (!request_write_q) begin
      table_data[31]   = tbl_rdata_i[31];
      table_data[15:0] = tbl_rdata_i[15:0];
    end
  end

  // Capture the response
  logic        response_clk;
  logic        err_q;
  logic [31:0] rdata_q;

  ufr_clock_gate u_response_gate (
    .clk_i     (clk_i),
    .en_i      (exec_q | tbl_req_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_ni) begin
      octets_q <= '0;
    end else if (table_done & table_count) begin
      octets_q <= tbl_rdata_i[39:0];
    end
  end

  always_ff @(posedge response_clk) begin
    if (register_done) begin
      err_q   <= request_register_q == RegNone;
      rdata_q <= read_data;
    end else if (table_done) begin
      err_q   <= 1'b0;
      rdata_q <= table_data;
    end
  end

  // Hold the response for the control domain
  //
  // A control edge samples the response at the end of a core cycle in which
  // phase_first_q is low, and only then are the response and busy dropped.
  logic rsp_q;
  logic busy_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rsp_q  <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (take) begin
        busy_q <= 1'b1;
      end
      if (rsp_q & !phase_first_q) begin
        rsp_q  <= 1'b0;
        busy_q <= 1'b0;
      end else if (register_done | table_done) begin
        rsp_q <= 1'b1;
      end
    end
  end

  assign host_rsp_o   = rsp_q;
  assign host_err_o   = err_q;
  assign host_rdata_o = rdata_q;
  assign host_busy_o  = busy_q;

  // Keep the root gate open while a request, table access or event is in hand
  assign busy_o = busy_q | rsp_q | exec_q | tbl_req_q | tbl_wait_q
                | config_gate_q | lane_gate_q | (|count_gate_q)
                | dec_valid_q | buf_valid_q | drain_valid_q | (|overflow_q) | clear_busy_q;

  // Check one request at a time
  assert property (@(posedge clk_i) disable iff (rst_ni !== 1'b1) !(take) || (!busy_q));

endmodule
