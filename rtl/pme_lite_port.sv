// AXI4-Lite slave in the lite_clk domain, one transfer at a time. Ready rises
// for one cycle after the request is seen, the command goes to the register
// file by flipping lite_cmd_toggle, and the answer is back when core_rsp_toggle
// equals it again. Every port is driven and sampled by lite_clk flops.

module pme_lite_port (
  input  logic        lite_clk,
  input  logic        rst,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // command and response with the register file
  output logic        lite_phase,
  output logic        lite_cmd_toggle,
  output logic        lite_cmd_write,
  output logic [11:0] lite_cmd_addr,
  output logic [31:0] lite_cmd_wdata,
  output logic [3:0]  lite_cmd_wstrb,
  input  logic        core_rsp_toggle,
  input  logic [1:0]  core_rsp_resp,
  input  logic [31:0] core_rsp_rdata,
  input  logic        core_in_reset,
  input  logic [1:0]  irq_pending
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        phase_q;
  logic        write_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic        cmd_toggle_q;
  logic [11:0] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic [3:0]  cmd_wstrb_q;

  logic        start_write;
  logic        start_read;
  logic        response_taken;
  logic        answer_ready;
  logic        respond_now;
  logic        unused_protection;

  // protection type is ignored
  assign unused_protection = ^{s_axil_awprot, s_axil_arprot};

  // a write goes ahead of a read presented in the same cycle
  assign start_write = s_axil_awvalid & s_axil_wvalid & ~core_in_reset;
  assign start_read  = s_axil_arvalid & ~core_in_reset & ~start_write;

  assign response_taken = write_q ? s_axil_bready : s_axil_rready;
  assign answer_ready   = core_in_reset | (core_rsp_toggle == cmd_toggle_q);

  always_ff @(posedge lite_clk) begin
    if (rst) begin
      state_q   <= IDLE;
      phase_q   <= 1'b0;
      write_q   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      irq_q     <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
      irq_q   <= |irq_pending;
      case (state_q)
        IDLE: begin
          if (start_write | start_read) begin
            state_q   <= ACCEPT;
            write_q   <= start_write;
            awready_q <= start_write;
            wready_q  <= start_write;
            arready_q <= start_read;
          end
        end

        // The handshake happens at this edge, since valid stays up once raised.
        // A core in reset gets no command, and the transfer ends in SLVERR.
        ACCEPT: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          arready_q <= 1'b0;
          if (core_in_reset) begin
            state_q  <= RESPOND;
            bvalid_q <= write_q;
            rvalid_q <= ~write_q;
          end else begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (answer_ready) begin
            state_q  <= RESPOND;
            bvalid_q <= write_q;
            rvalid_q <= ~write_q;
          end
        end

        default: begin
          if (response_taken) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            if (start_write | start_read) begin
              state_q   <= ACCEPT;
              write_q   <= start_write;
              awready_q <= start_write;
              wready_q  <= start_write;
              arready_q <= start_read;
            end else begin
              state_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // command fields, taken at the handshake
  always_ff @(posedge lite_clk) begin
    if (state_q == ACCEPT) begin
      cmd_addr_q  <= write_q ? s_axil_awaddr : s_axil_araddr;
      cmd_wdata_q <= s_axil_wdata;
      cmd_wstrb_q <= s_axil_wstrb;
    end
  end

  // While either side is in reset the toggle copies the core's, so that no
  // stale command is seen when both run again.
  always_ff @(posedge lite_clk) begin
    if (rst | core_in_reset) begin
      cmd_toggle_q <= core_rsp_toggle;
    end else if (state_q == ACCEPT) begin
      cmd_toggle_q <= ~cmd_toggle_q;
    end
  end

  // response, SLVERR and no data while the core is in reset
  assign respond_now = ((state_q == ACCEPT) & core_in_reset) | ((state_q == WAIT) & answer_ready);

  always_ff @(posedge lite_clk) begin
    if (respond_now) begin
      if (core_in_reset) begin
        resp_q  <= RESP_SLVERR;
        rdata_q <= 32'd0;
      end else begin
        resp_q  <= core_rsp_resp;
        rdata_q <= core_rsp_rdata;
      end
    end
  end

  assign s_axil_awready  = awready_q;
  assign s_axil_wready   = wready_q;
  assign s_axil_arready  = arready_q;
  assign s_axil_bvalid   = bvalid_q;
  assign s_axil_bresp    = resp_q;
  assign s_axil_rvalid   = rvalid_q;
  assign s_axil_rresp    = resp_q;
  assign s_axil_rdata    = rdata_q;
  assign irq             = irq_q;

  assign lite_phase      = phase_q;
  assign lite_cmd_toggle = cmd_toggle_q;
  assign lite_cmd_write  = write_q;
  assign lite_cmd_addr   = cmd_addr_q;
  assign lite_cmd_wdata  = cmd_wdata_q;
  assign lite_cmd_wstrb  = cmd_wstrb_q;

endmodule
