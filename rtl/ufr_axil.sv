// AXI4-Lite engine

module ufr_axil (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        core_rst_ni,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid_i,
  output logic        s_axil_awready_o,
  input  logic [11:0] s_axil_awaddr_i,
  input  logic        s_axil_wvalid_i,
  output logic        s_axil_wready_o,
  input  logic [31:0] s_axil_wdata_i,
  input  logic [3:0]  s_axil_wstrb_i,
  output logic        s_axil_bvalid_o,
  input  logic        s_axil_bready_i,
  output logic [1:0]  s_axil_bresp_o,
  input  logic        s_axil_arvalid_i,
  output logic        s_axil_arready_o,
  input  logic [11:0] s_axil_araddr_i,
  output logic        s_axil_rvalid_o,
  input  logic        s_axil_rready_i,
  output logic [31:0] s_axil_rdata_o,
  output logic [1:0]  s_axil_rresp_o,
  output logic        irq_o,

  // requests to the register file
  output logic        host_req_o,
  output logic        host_wake_o,
  output logic        host_write_o,
  output logic [11:0] host_addr_o,
  output logic [31:0] host_wdata_o,
  input  logic        host_rsp_i,
  input  logic        host_err_i,
  input  logic [31:0] host_rdata_i,
  input  logic        host_busy_i,
  output logic        ctrl_phase_o,
  input  logic        core_irq_i
);

  localparam logic [1:0] RespOkay   = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  typedef enum logic [2:0] {
    StateWaitCore,
    StateIdle,
    StateWriteAccept,
    StateReadAccept,
    StatePending,
    StateWriteResponse,
    StateReadResponse
  } state_e;

  // Toggle the phase, register the interrupt
  logic phase_q;
  logic irq_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      phase_q <= 1'b0;
      irq_q   <= 1'b0;
    end else begin
      phase_q <= !phase_q;
      irq_q   <= core_irq_i;
    end
  end

  assign ctrl_phase_o = phase_q;
  assign irq_o        = irq_q;

  // Complete a pending request
  //
  // A core reset of a single core cycle can fall between two control edges.
  // The request it removes leaves the core neither busy nor responding, so
  // that case is answered with SLVERR like a reset that is seen.
  logic pending_done;
  logic pending_error;

  assign pending_done  = !core_rst_ni | host_rsp_i | !host_busy_i;
  assign pending_error = !core_rst_ni | !host_rsp_i | host_err_i;

  // Serve one transaction at a time
  //
  // After a control reset the engine waits until the core is no longer busy,
  // so that a late completion of an access begun before the reset is never
  // taken for the answer to a new one.
  state_e      state_q;
  logic        write_handshake;
  logic        read_handshake;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        host_req_q;

  // The readies are up only in the accept states, so these are the handshakes
  assign write_handshake = s_axil_awvalid_i & s_axil_wvalid_i;
  assign read_handshake  = s_axil_arvalid_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      state_q       <= StateWaitCore;
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RespOkay;
      rvalid_q      <= 1'b0;
      rresp_q       <= RespOkay;
      rdata_q       <= '0;
      host_req_q    <= 1'b0;
    end else begin
      host_req_q <= 1'b0;
      case (state_q)
        StateWaitCore: begin
          if (!host_busy_i) begin
            state_q <= StateIdle;
          end
        end

        StateIdle: begin
          if (core_rst_ni & s_axil_awvalid_i & s_axil_wvalid_i) begin
            write_ready_q <= 1'b1;
            state_q       <= StateWriteAccept;
          end else if (core_rst_ni & s_axil_arvalid_i) begin
            read_ready_q <= 1'b1;
            state_q      <= StateReadAccept;
          end
        end

        // A transfer takes place only where the valids are still high with
        // the readies: a master in reset lowers them, and nothing is done.
        // A core reset can begin while a ready is up, so it is checked again
        // at the handshake.
        StateWriteAccept: begin
          write_ready_q <= 1'b0;
          if (!write_handshake) begin
            state_q <= StateIdle;
          end else if (s_axil_wstrb_i != 4'hF || !core_rst_ni) begin
            bvalid_q <= 1'b1;
            bresp_q  <= RespSlverr;
            state_q  <= StateWriteResponse;
          end else begin
            host_req_q <= 1'b1;
            state_q    <= StatePending;
          end
        end

        StateReadAccept: begin
          read_ready_q <= 1'b0;
          if (!read_handshake) begin
            state_q <= StateIdle;
          end else if (!core_rst_ni) begin
            rvalid_q <= 1'b1;
            rresp_q  <= RespSlverr;
            rdata_q  <= '0;
            state_q  <= StateReadResponse;
          end else begin
            host_req_q <= 1'b1;
            state_q    <= StatePending;
          end
        end

        StatePending: begin
          if (pending_done && host_write_o) begin
            bvalid_q <= 1'b1;
            bresp_q  <= pending_error ? RespSlverr : RespOkay;
            state_q  <= StateWriteResponse;
          end else if (pending_done) begin
            rvalid_q <= 1'b1;
            rresp_q  <= pending_error ? RespSlverr : RespOkay;
            rdata_q  <= pending_error ? '0 : host_rdata_i;
            state_q  <= StateReadResponse;
          end
        end

        StateWriteResponse: begin
          if (s_axil_bready_i) begin
            bvalid_q <= 1'b0;
            state_q  <= StateIdle;
          end
        end

        StateReadResponse: begin
          if (s_axil_rready_i) begin
            rvalid_q <= 1'b0;
            state_q  <= StateIdle;
          end
        end

        default: state_q <= StateWaitCore;
      endcase
    end
  end

  // Capture the request at its handshake
  always_ff @(posedge clk_i) begin
    if (state_q == StateWriteAccept && write_handshake) begin
      host_write_o <= 1'b1;
      host_addr_o  <= s_axil_awaddr_i;
      host_wdata_o <= s_axil_wdata_i;
    end else if (state_q == StateReadAccept && read_handshake) begin
      host_write_o <= 1'b0;
      host_addr_o  <= s_axil_araddr_i;
    end
  end

  assign host_req_o       = host_req_q;

  // Wake the register file from the accept state, a control cycle before the
  // request reaches it
  assign host_wake_o = (state_q inside {StateWriteAccept, StateReadAccept, StatePending}) | host_req_q;
  assign s_axil_awready_o = write_ready_q;
  assign s_axil_wready_o  = write_ready_q;
  assign s_axil_arready_o = read_ready_q;
  assign s_axil_bvalid_o  = bvalid_q;
  assign s_axil_bresp_o   = bresp_q;
  assign s_axil_rvalid_o  = rvalid_q;
  assign s_axil_rresp_o   = rresp_q;
  assign s_axil_rdata_o   = rdata_q;

endmodule
