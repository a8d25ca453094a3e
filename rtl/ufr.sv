// Upstream frame reassembly

module ufr #(
  parameter int DESC_ENTRIES = 24
) (
  // core clock and reset
  input  logic         clk_core_i,
  input  logic         rst_core_ni,

  // control clock, AXI4-Lite and interrupt
  input  logic         clk_ctrl_i,
  input  logic         rst_ctrl_ni,
  input  logic         s_axil_awvalid_i,
  output logic         s_axil_awready_o,
  input  logic [11:0]  s_axil_awaddr_i,
  input  logic [2:0]   s_axil_awprot_i,
  input  logic         s_axil_wvalid_i,
  output logic         s_axil_wready_o,
  input  logic [31:0]  s_axil_wdata_i,
  input  logic [3:0]   s_axil_wstrb_i,
  output logic         s_axil_bvalid_o,
  input  logic         s_axil_bready_i,
  output logic [1:0]   s_axil_bresp_o,
  input  logic         s_axil_arvalid_i,
  output logic         s_axil_arready_o,
  input  logic [11:0]  s_axil_araddr_i,
  input  logic [2:0]   s_axil_arprot_i,
  output logic         s_axil_rvalid_o,
  input  logic         s_axil_rready_i,
  output logic [31:0]  s_axil_rdata_o,
  output logic [1:0]   s_axil_rresp_o,
  output logic         irq_o,

  // MPCP time
  input  logic [31:0]  mpcp_time_i,

  // lanes from the FEC decoders
  input  logic         lane0_clk_i,
  input  logic         rst_lane0_ni,
  input  logic [35:0]  lane0_data_i,
  input  logic         lane1_clk_i,
  input  logic         rst_lane1_ni,
  input  logic [35:0]  lane1_data_i,

  // packet buffer stream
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

  // scan
  input  logic         scan_en_i,
  input  logic         scan_mode_i,
  input  logic [15:0]  scan_in_i,
  output logic [15:0]  scan_out_o
);

  // Domain resets
  logic rst_core_early_n;
  logic rst_core_n;
  logic rst_host_n;
  logic rst_ctrl_n;
  logic lane0_rst_n;
  logic lane1_rst_n;
  logic lane0_core_rst_n;
  logic lane1_core_rst_n;
  logic lane0_both_ni;
  logic lane1_both_ni;

  assign lane0_both_ni = rst_lane0_ni & rst_core_ni;
  assign lane1_both_ni = rst_lane1_ni & rst_core_ni;

  ufr_reset_sync u_rst_core (
    .clk_i       (clk_core_i),
    .rst_ni      (rst_core_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (rst_core_early_n)
  );

  ufr_reset_delay u_rst_core_delay (
    .clk_i       (clk_core_i),
    .rst_ni      (rst_core_early_n),
    .scan_mode_i (scan_mode_i),
    .rst_no      (rst_core_n),
    .host_rst_no (rst_host_n)
  );

  ufr_reset_sync u_rst_ctrl (
    .clk_i       (clk_ctrl_i),
    .rst_ni      (rst_ctrl_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (rst_ctrl_n)
  );

  ufr_reset_sync u_rst_lane0 (
    .clk_i       (lane0_clk_i),
    .rst_ni      (lane0_both_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (lane0_rst_n)
  );

  ufr_reset_sync u_rst_lane1 (
    .clk_i       (lane1_clk_i),
    .rst_ni      (lane1_both_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (lane1_rst_n)
  );

  ufr_reset_sync u_rst_lane0_core (
    .clk_i       (clk_core_i),
    .rst_ni      (lane0_both_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (lane0_core_rst_n)
  );

  ufr_reset_sync u_rst_lane1_core (
    .clk_i       (clk_core_i),
    .rst_ni      (lane1_both_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (lane1_core_rst_n)
  );

  // Root clock gates
  //
  // Each group of the core stops below its own gate beside the clock root.
  // A wake term rises at least one cycle before the group must take data,
  // because the enable is a flop ahead of the gate.
  localparam int GatePipe  = 0;
  localparam int GateQueue = 1;
  localparam int GateBank  = 2;
  localparam int GateDrain = 3;
  localparam int GateRegs  = 4;

  logic [4:0] gate_wake;
  logic [4:0] gate_en;
  logic [4:0] gate_clk;
  logic       pipe_clk;
  logic       queue_clk;
  logic       bank_clk;
  logic       drain_clk;
  logic       regs_clk;
  logic       pipe_wake;
  logic       drain_wake;
  logic       drain_busy;

  ufr_root_gates #(
    .GROUPS (5)
  ) u_root (
    .clk_i        (clk_core_i),
    .rst_early_ni (rst_core_early_n),
    .rst_ni       (rst_core_n),
    .wake_i       (gate_wake),
    .en_o         (gate_en),
    .gclk_o       (gate_clk),
    .scan_en_i    (scan_en_i)
  );

  assign pipe_clk  = gate_clk[GatePipe];
  assign queue_clk = gate_clk[GateQueue];
  assign bank_clk  = gate_clk[GateBank];
  assign drain_clk = gate_clk[GateDrain];
  assign regs_clk  = gate_clk[GateRegs];

  // Decide the wake terms
  //
  // The decoder registers the MPCP time on every pipe edge, so the pipe must
  // run the cycle before a valid S0 word: a word on its way out of a lane
  // FIFO and a lane reset, which brings aborts, wake it early enough. The
  // buffer manager follows the drain's release pointers, so the pipe also
  // runs while the drain does. Queues and banks serve both.
  assign pipe_wake  = (|fifo_wake) | arb_wake | !lane0_core_rst_n | !lane1_core_rst_n
                    | s0_valid | s1_valid | s2_valid | (|queue_enq) | dec_event_valid
                    | buf_event_valid | gate_en[GateDrain];
  assign drain_wake = (|queue_nonempty) | (|queue_enq) | drain_busy | tbl_req | regs_busy;

  assign gate_wake[GatePipe]  = pipe_wake;
  assign gate_wake[GateQueue] = pipe_wake | drain_wake;
  assign gate_wake[GateBank]  = pipe_wake | drain_wake;
  assign gate_wake[GateDrain] = drain_wake;
  assign gate_wake[GateRegs]  = host_wake | host_req | regs_busy | (|fifo_wake)
                              | gate_en[GatePipe] | gate_en[GateDrain];

  // Lane receivers and FIFOs
  logic        lane0_wr_valid;
  logic [70:0] lane0_wr_word;
  logic        lane1_wr_valid;
  logic [70:0] lane1_wr_word;
  logic [1:0]  fifo_empty;
  logic [1:0]  fifo_pop;
  logic [70:0] fifo0_word;
  logic [70:0] fifo1_word;
  logic [1:0]  fifo_overflow;
  logic [1:0]  fifo_wake;

  ufr_lane_rx u_lane0_rx (
    .clk_i      (lane0_clk_i),
    .rst_ni     (lane0_rst_n),
    .data_i     (lane0_data_i),
    .wr_valid_o (lane0_wr_valid),
    .wr_word_o  (lane0_wr_word),
    .scan_en_i  (scan_en_i)
  );

  ufr_lane_rx u_lane1_rx (
    .clk_i      (lane1_clk_i),
    .rst_ni     (lane1_rst_n),
    .data_i     (lane1_data_i),
    .wr_valid_o (lane1_wr_valid),
    .wr_word_o  (lane1_wr_word),
    .scan_en_i  (scan_en_i)
  );

  ufr_lane_fifo u_lane0_fifo (
    .wr_clk_i      (lane0_clk_i),
    .wr_rst_ni     (lane0_rst_n),
    .wr_valid_i    (lane0_wr_valid),
    .wr_word_i     (lane0_wr_word),
    .rd_clk_i      (clk_core_i),
    .rd_rst_ni     (lane0_core_rst_n),
    .rd_pop_i      (fifo_pop[0]),
    .rd_empty_o    (fifo_empty[0]),
    .rd_word_o     (fifo0_word),
    .rd_overflow_o (fifo_overflow[0]),
    .rd_wake_o     (fifo_wake[0]),
    .scan_en_i     (scan_en_i)
  );

  ufr_lane_fifo u_lane1_fifo (
    .wr_clk_i      (lane1_clk_i),
    .wr_rst_ni     (lane1_rst_n),
    .wr_valid_i    (lane1_wr_valid),
    .wr_word_i     (lane1_wr_word),
    .rd_clk_i      (clk_core_i),
    .rd_rst_ni     (lane1_core_rst_n),
    .rd_pop_i      (fifo_pop[1]),
    .rd_empty_o    (fifo_empty[1]),
    .rd_word_o     (fifo1_word),
    .rd_overflow_o (fifo_overflow[1]),
    .rd_wake_o     (fifo_wake[1]),
    .scan_en_i     (scan_en_i)
  );

  // S0: lane arbiter
  logic        s0_valid;
  logic        s0_abort;
  logic [2:0]  s0_port;
  logic        s0_burst_end;
  logic        s0_uncorr;
  logic        s0_cw_start;
  logic [1:0]  s0_header;
  logic [63:0] s0_payload;
  logic        arb_wake;

  ufr_lane_arb u_lane_arb (
    .clk_i         (clk_core_i),
    .rst_ni        (rst_core_n),
    .lane_rst_ni   ({lane1_core_rst_n, lane0_core_rst_n}),
    .fifo_empty_i  (fifo_empty),
    .fifo0_word_i  (fifo0_word),
    .fifo1_word_i  (fifo1_word),
    .fifo_pop_o    (fifo_pop),
    .s0_valid_o    (s0_valid),
    .s0_abort_o    (s0_abort),
    .s0_port_o     (s0_port),
    .s0_burst_end_o(s0_burst_end),
    .s0_uncorr_o   (s0_uncorr),
    .s0_cw_start_o (s0_cw_start),
    .s0_header_o   (s0_header),
    .s0_payload_o  (s0_payload),
    .wake_o        (arb_wake),
    .scan_en_i     (scan_en_i)
  );

  // S1: block decoder
  logic [7:0]  cfg_port_enable;
  logic [11:0] cfg_max_length;
  logic [7:0]  cfg_default_queue;

  logic        s1_valid;
  logic [2:0]  s1_port;
  logic [7:0]  s1_select;
  logic        s1_start;
  logic        s1_data;
  logic        s1_term;
  logic        s1_abort;
  logic [2:0]  s1_cause;
  logic [2:0]  s1_count;
  logic        s1_burst_end;
  logic [63:0] s1_payload;

  logic        dec_event_valid;
  logic [2:0]  dec_event_port;
  logic [3:0]  dec_event_counter;

  ufr_block_dec u_block_dec (
    .clk_i            (pipe_clk),
    .rst_ni           (rst_core_n),
    .mpcp_time_i      (mpcp_time_i),
    .port_enable_i    (cfg_port_enable),
    .s0_valid_i       (s0_valid),
    .s0_abort_i       (s0_abort),
    .s0_port_i        (s0_port),
    .s0_burst_end_i   (s0_burst_end),
    .s0_uncorr_i      (s0_uncorr),
    .s0_cw_start_i    (s0_cw_start),
    .s0_header_i      (s0_header),
    .s0_payload_i     (s0_payload),
    .s1_valid_o       (s1_valid),
    .s1_port_o        (s1_port),
    .s1_select_o      (s1_select),
    .s1_start_o       (s1_start),
    .s1_data_o        (s1_data),
    .s1_term_o        (s1_term),
    .s1_abort_o       (s1_abort),
    .s1_cause_o       (s1_cause),
    .s1_count_o       (s1_count),
    .s1_burst_end_o   (s1_burst_end),
    .s1_payload_o     (s1_payload),
    .event_valid_o    (dec_event_valid),
    .event_port_o     (dec_event_port),
    .event_counter_o  (dec_event_counter),
    .scan_en_i        (scan_en_i)
  );

  // S2: aligner with CRC
  logic         s2_valid;
  logic [2:0]   s2_port;
  logic [7:0]   s2_select;
  logic [7:0]   s2_claim;
  logic         s2_start;
  logic [47:0]  s2_start_info;
  logic         s2_write;
  logic         s2_first;
  logic [127:0] s2_word;
  logic         s2_term;
  logic [11:0]  s2_length;
  logic [31:0]  s2_crc;
  logic [55:0]  s2_tail;
  logic         s2_burst_end;
  logic         s2_abort;
  logic [2:0]   s2_cause;
  logic         s2_close;

  ufr_aligner u_aligner (
    .clk_i          (pipe_clk),
    .rst_ni         (rst_core_n),
    .max_length_i   (cfg_max_length),
    .s1_valid_i     (s1_valid),
    .s1_port_i      (s1_port),
    .s1_select_i    (s1_select),
    .s1_start_i     (s1_start),
    .s1_data_i      (s1_data),
    .s1_term_i      (s1_term),
    .s1_abort_i     (s1_abort),
    .s1_cause_i     (s1_cause),
    .s1_count_i     (s1_count),
    .s1_burst_end_i (s1_burst_end),
    .s1_payload_i   (s1_payload),
    .s2_valid_o     (s2_valid),
    .s2_port_o      (s2_port),
    .s2_select_o    (s2_select),
    .s2_claim_o     (s2_claim),
    .s2_start_o     (s2_start),
    .s2_start_info_o(s2_start_info),
    .s2_write_o     (s2_write),
    .s2_first_o     (s2_first),
    .s2_word_o      (s2_word),
    .s2_term_o      (s2_term),
    .s2_length_o    (s2_length),
    .s2_crc_o       (s2_crc),
    .s2_tail_o      (s2_tail),
    .s2_burst_end_o (s2_burst_end),
    .s2_abort_o     (s2_abort),
    .s2_cause_o     (s2_cause),
    .s2_close_o     (s2_close),
    .scan_en_i      (scan_en_i)
  );

  // S3 and S4: buffer manager and descriptor queues
  logic [7:0]         bank_claim;
  logic [7:0]         bank_wr_en;
  logic [7:0]         bank_wr_addr;
  logic [127:0]       bank_wr_data;
  logic [7:0]         bank_rd_en;
  logic [7:0]         bank_rd_addr;
  logic [7:0][127:0]  bank_rd_data;
  logic [7:0][8:0]    release_ptr;
  logic [7:0][8:0]    free_words;

  logic [7:0]         queue_enq;
  logic [71:0]        queue_enq_desc;
  logic [7:0]         queue_deq;
  logic [7:0][71:0]   queue_head;
  logic [7:0]         queue_nonempty;
  logic [7:0]         queue_full;
  logic [7:0][4:0]    queue_level;

  logic        buf_event_valid;
  logic [2:0]  buf_event_port;
  logic [3:0]  buf_event_counter;

  ufr_buf_mgr u_buf_mgr (
    .clk_i            (pipe_clk),
    .rst_ni           (rst_core_n),
    .s2_valid_i       (s2_valid),
    .s2_port_i        (s2_port),
    .s2_select_i      (s2_select),
    .s2_claim_i       (s2_claim),
    .s2_start_i       (s2_start),
    .s2_start_info_i  (s2_start_info),
    .s2_write_i       (s2_write),
    .s2_first_i       (s2_first),
    .s2_word_i        (s2_word),
    .s2_term_i        (s2_term),
    .s2_length_i      (s2_length),
    .s2_crc_i         (s2_crc),
    .s2_tail_i        (s2_tail),
    .s2_burst_end_i   (s2_burst_end),
    .s2_abort_i       (s2_abort),
    .s2_cause_i       (s2_cause),
    .s2_close_i       (s2_close),
    .bank_claim_o     (bank_claim),
    .bank_wr_en_o     (bank_wr_en),
    .bank_wr_addr_o   (bank_wr_addr),
    .bank_wr_data_o   (bank_wr_data),
    .release_ptr_i    (release_ptr),
    .free_words_o     (free_words),
    .queue_full_i     (queue_full),
    .queue_enq_o      (queue_enq),
    .queue_enq_desc_o (queue_enq_desc),
    .event_valid_o    (buf_event_valid),
    .event_port_o     (buf_event_port),
    .event_counter_o  (buf_event_counter),
    .scan_en_i        (scan_en_i)
  );

  for (genvar port = 0; port < 8; port++) begin : g_queue
    ufr_desc_queue #(
      .ENTRIES (DESC_ENTRIES)
    ) u_desc_queue (
      .clk_i      (queue_clk),
      .rst_ni     (rst_core_n),
      .enq_i      (queue_enq[port]),
      .enq_desc_i (queue_enq_desc),
      .deq_i      (queue_deq[port]),
      .head_o     (queue_head[port]),
      .nonempty_o (queue_nonempty[port]),
      .full_o     (queue_full[port]),
      .level_o    (queue_level[port]),
      .scan_en_i  (scan_en_i)
    );
  end

  // Frame banks
  for (genvar port = 0; port < 8; port++) begin : g_bank
    ufr_sram_frame u_bank (
      .clk_i     (bank_clk),
      .wr_en_i   (bank_wr_en[port]),
      .wr_addr_i (bank_wr_addr),
      .wr_data_i (bank_wr_data),
      .rd_en_i   (bank_rd_en[port]),
      .rd_addr_i (bank_rd_addr),
      .rd_data_o (bank_rd_data[port]),
      .scan_en_i (scan_en_i)
    );
  end

  // S5 to S9: drain, LLID lookup, counters and output FIFO
  logic        tbl_req;
  logic [1:0]  tbl_op;
  logic [2:0]  tbl_port;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;
  logic        clear_busy;

  logic        drain_event_valid;
  logic [2:0]  drain_event_port;
  logic [3:0]  drain_event_counter;

  ufr_drain u_drain (
    .clk_i            (drain_clk),
    .rst_ni           (rst_core_n),
    .default_queue_i  (cfg_default_queue),
    .queue_nonempty_i (queue_nonempty),
    .queue_head_i     (queue_head),
    .queue_deq_o      (queue_deq),
    .bank_claim_i     (bank_claim),
    .bank_rd_en_o     (bank_rd_en),
    .bank_rd_addr_o   (bank_rd_addr),
    .bank_rd_data_i   (bank_rd_data),
    .release_ptr_o    (release_ptr),
    .tbl_req_i        (tbl_req),
    .tbl_op_i         (tbl_op),
    .tbl_port_i       (tbl_port),
    .tbl_index_i      (tbl_index),
    .tbl_wdata_i      (tbl_wdata),
    .tbl_ack_o        (tbl_ack),
    .tbl_rdata_o      (tbl_rdata),
    .clear_busy_o     (clear_busy),
    .event_valid_o    (drain_event_valid),
    .event_port_o     (drain_event_port),
    .event_counter_o  (drain_event_counter),
    .pb_valid_o       (pb_valid_o),
    .pb_ready_i       (pb_ready_i),
    .pb_data_o        (pb_data_o),
    .pb_sop_o         (pb_sop_o),
    .pb_eop_o         (pb_eop_o),
    .pb_empty_o       (pb_empty_o),
    .pb_port_o        (pb_port_o),
    .pb_llid_o        (pb_llid_o),
    .pb_queue_o       (pb_queue_o),
    .pb_status_o      (pb_status_o),
    .pb_time_o        (pb_time_o),
    .busy_o           (drain_busy),
    .scan_en_i        (scan_en_i)
  );

  // Control: AXI4-Lite engine and register file
  logic        host_req;
  logic        host_wake;
  logic        regs_busy;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_rsp;
  logic        host_err;
  logic [31:0] host_rdata;
  logic        host_busy;
  logic        ctrl_phase;
  logic        core_irq;

  ufr_axil u_axil (
    .clk_i            (clk_ctrl_i),
    .rst_ni           (rst_ctrl_n),
    .core_rst_ni      (rst_host_n),
    .s_axil_awvalid_i (s_axil_awvalid_i),
    .s_axil_awready_o (s_axil_awready_o),
    .s_axil_awaddr_i  (s_axil_awaddr_i),
    .s_axil_wvalid_i  (s_axil_wvalid_i),
    .s_axil_wready_o  (s_axil_wready_o),
    .s_axil_wdata_i   (s_axil_wdata_i),
    .s_axil_wstrb_i   (s_axil_wstrb_i),
    .s_axil_bvalid_o  (s_axil_bvalid_o),
    .s_axil_bready_i  (s_axil_bready_i),
    .s_axil_bresp_o   (s_axil_bresp_o),
    .s_axil_arvalid_i (s_axil_arvalid_i),
    .s_axil_arready_o (s_axil_arready_o),
    .s_axil_araddr_i  (s_axil_araddr_i),
    .s_axil_rvalid_o  (s_axil_rvalid_o),
    .s_axil_rready_i  (s_axil_rready_i),
    .s_axil_rdata_o   (s_axil_rdata_o),
    .s_axil_rresp_o   (s_axil_rresp_o),
    .irq_o            (irq_o),
    .host_req_o       (host_req),
    .host_wake_o      (host_wake),
    .host_write_o     (host_write),
    .host_addr_o      (host_addr),
    .host_wdata_o     (host_wdata),
    .host_rsp_i       (host_rsp),
    .host_err_i       (host_err),
    .host_rdata_i     (host_rdata),
    .host_busy_i      (host_busy),
    .ctrl_phase_o     (ctrl_phase),
    .core_irq_i       (core_irq)
  );

  ufr_regs u_regs (
    .clk_i               (regs_clk),
    .free_clk_i          (clk_core_i),
    .rst_ni              (rst_core_n),
    .host_req_i          (host_req),
    .host_write_i        (host_write),
    .host_addr_i         (host_addr),
    .host_wdata_i        (host_wdata),
    .host_rsp_o          (host_rsp),
    .host_err_o          (host_err),
    .host_rdata_o        (host_rdata),
    .host_busy_o         (host_busy),
    .busy_o              (regs_busy),
    .ctrl_phase_i        (ctrl_phase),
    .irq_o               (core_irq),
    .port_enable_o       (cfg_port_enable),
    .max_length_o        (cfg_max_length),
    .default_queue_o     (cfg_default_queue),
    .tbl_req_o           (tbl_req),
    .tbl_op_o            (tbl_op),
    .tbl_port_o          (tbl_port),
    .tbl_index_o         (tbl_index),
    .tbl_wdata_o         (tbl_wdata),
    .tbl_ack_i           (tbl_ack),
    .tbl_rdata_i         (tbl_rdata),
    .clear_busy_i        (clear_busy),
    .dec_event_valid_i   (dec_event_valid),
    .dec_event_port_i    (dec_event_port),
    .dec_event_counter_i (dec_event_counter),
    .buf_event_valid_i   (buf_event_valid),
    .buf_event_port_i    (buf_event_port),
    .buf_event_counter_i (buf_event_counter),
    .drain_event_valid_i (drain_event_valid),
    .drain_event_port_i  (drain_event_port),
    .drain_event_counter_i(drain_event_counter),
    .fifo_overflow_i     (fifo_overflow),
    .free_words_i        (free_words),
    .queue_level_i       (queue_level),
    .scan_en_i           (scan_en_i)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out_o = '0;

  // Check that each group's clock runs when its input arrives
  //
  // Sampled values are those before the edge, so each property asks that
  // the group's enable was already up when the input came. A bank access
  // also needs the next edge, at which the macro takes it and the chip
  // enable falls.

  pipe_clocked: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    s0_valid |-> gate_en[GatePipe]);
  pipe_time_fresh: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    arb_wake |-> gate_en[GatePipe]);
  pipe_follows_drain: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    gate_en[GateDrain] |=> gate_en[GatePipe]);
  queue_clocked: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    (|queue_enq) || (|queue_deq) |-> gate_en[GateQueue]);
  bank_clocked: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    (|bank_wr_en) || (|bank_rd_en) |-> gate_en[GateBank]);
  bank_enable_falls: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    (|bank_wr_en) || (|bank_rd_en) |=> gate_en[GateBank]);
  drain_clocked: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    (|queue_nonempty) || tbl_req |-> gate_en[GateDrain]);
  regs_clocked: assert property (@(posedge clk_core_i) disable iff (rst_core_n !== 1'b1)
    host_req || tbl_ack || dec_event_valid || buf_event_valid || drain_event_valid
    || (|fifo_overflow) |-> gate_en[GateRegs]);
  open_in_reset: assert property (@(posedge clk_core_i)
    $fell(rst_core_n) |=> (&gate_en));

endmodule
