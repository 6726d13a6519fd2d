// Register file of the AXI4-Lite slave, in the core domain. The lite side
// presents a command with a toggle, and we execute it in the core cycle right
// after a lite edge, which we find from lite_phase. In that same cycle we set
// core_rsp_toggle equal to the command toggle and load the response flops,
// which then hold until the next command. The file also keeps the completion
// FIFO, the page counters and the interrupt status.

module pme_regs #(
  parameter int SLOTS      = 64,
  parameter int HOLDS      = 4,
  parameter int SETTLE_MIN = 8
) (
  input  logic        clk,
  input  logic        rst,

  // command and response with the lite slave
  input  logic        lite_phase,
  input  logic        lite_cmd_toggle,
  input  logic        lite_cmd_write,
  input  logic [11:0] lite_cmd_addr,
  input  logic [31:0] lite_cmd_wdata,
  input  logic [3:0]  lite_cmd_wstrb,
  output logic        core_rsp_toggle,
  output logic [1:0]  core_rsp_resp,
  output logic [31:0] core_rsp_rdata,
  output logic        core_in_reset,

  // configuration
  output logic        cfg_enable,
  output logic [15:0] cfg_settle,
  output logic [6:0]  cfg_threshold,
  output logic [3:0]  cfg_round_limit,

  // descriptor queue
  output logic        push_valid,
  output logic [27:0] push_tag,
  output logic [35:0] push_src_frame,
  output logic [35:0] push_dst_frame,
  input  logic        queue_full,
  input  logic [7:0]  queue_count,

  // status from the control core
  input  logic [6:0]  slots_in_use,

  // completion records
  input  logic        done_valid,
  output logic        done_ready,
  input  logic        done_aborted,
  input  logic [1:0]  done_resp,
  input  logic [27:0] done_tag,

  // interrupt causes, sampled by a lite_clk flop
  output logic [1:0]  irq_pending
);

  localparam logic [31:0] BLOCK_ID    = 32'h504D_0001;
  localparam int          QUEUE_DEPTH = 128;
  localparam int          FIFO_DEPTH  = 8;

  localparam logic [15:0] SETTLE_FLOOR = 16'(SETTLE_MIN);
  localparam logic [15:0] SETTLE_RESET = SETTLE_MIN > 64 ? 16'(SETTLE_MIN) : 16'd64;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONFIG        = 12'h004;
  localparam logic [11:0] REG_CTRL          = 12'h008;
  localparam logic [11:0] REG_SETTLE        = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD     = 12'h010;
  localparam logic [11:0] REG_ROUND_LIMIT   = 12'h014;
  localparam logic [11:0] REG_SETTLE_MIN    = 12'h018;
  localparam logic [11:0] REG_DESC_TAG      = 12'h020;
  localparam logic [11:0] REG_DESC_SRC_LO   = 12'h024;
  localparam logic [11:0] REG_DESC_SRC_HI   = 12'h028;
  localparam logic [11:0] REG_DESC_DST_LO   = 12'h02C;
  localparam logic [11:0] REG_DESC_DST_HI   = 12'h030;
  localparam logic [11:0] REG_DESC_PUSH     = 12'h034;
  localparam logic [11:0] REG_QUEUE_STATUS  = 12'h040;
  localparam logic [11:0] REG_COMPLETE      = 12'h044;
  localparam logic [11:0] REG_PAGES_DONE    = 12'h048;
  localparam logic [11:0] REG_PAGES_ABORTED = 12'h04C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h050;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h054;

  // command handshake
  logic        phase_q;
  logic        lite_edge;
  logic        in_reset_q;
  logic        in_reset_seen_q;
  logic        rsp_toggle_q;
  logic        execute;
  logic        execute_write;
  logic        execute_read;
  logic [1:0]  rsp_resp_q;
  logic [31:0] rsp_rdata_q;

  // registers
  logic        enable_q;
  logic [15:0] settle_q;
  logic [15:0] cfg_settle_q;
  logic [6:0]  threshold_q;
  logic [3:0]  round_limit_q;
  logic [27:0] desc_tag_q;
  logic [35:0] desc_src_frame_q;
  logic [35:0] desc_dst_frame_q;
  logic        push_valid_q;
  logic [31:0] pages_done_q;
  logic [31:0] pages_aborted_q;
  logic        push_refused_q;
  logic [1:0]  irq_enable_q;
  logic [1:0]  irq_pending_q;

  // completion FIFO
  logic [30:0] fifo_q [FIFO_DEPTH];
  logic [2:0]  fifo_head_q;
  logic [2:0]  fifo_tail_q;
  logic [3:0]  fifo_count_q;
  logic [3:0]  fifo_count_next;
  logic        fifo_ready_q;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_nonempty;
  logic [31:0] complete_word;

  // decode
  logic [31:0] strobe_mask;
  logic [31:0] write_bits;
  logic [31:0] read_data;
  logic        mapped;
  logic        select_ctrl;
  logic        select_settle;
  logic        select_threshold;
  logic        select_round_limit;
  logic        select_desc_tag;
  logic        select_desc_src_lo;
  logic        select_desc_src_hi;
  logic        select_desc_dst_lo;
  logic        select_desc_dst_hi;
  logic        select_desc_push;
  logic        select_complete;
  logic        select_irq_status;
  logic        select_irq_enable;
  logic        push_refused;
  logic [1:0]  response;
  logic        unused_byte_offset;

  // parameter range
  if (SETTLE_MIN < 8 || SETTLE_MIN > 65535) begin : g_settle_min_range
    $error("SETTLE_MIN is %0d, outside 8 to 65535", SETTLE_MIN);
  end

  // The lite side changes its flops only at lite edges, which are every second
  // core edge. A command is therefore taken only in the core cycle after a lite
  // edge, and the lite side reads our answer at the very next edge.
  assign lite_edge = lite_phase ^ phase_q;
  assign execute   = lite_edge & (lite_cmd_toggle ^ rsp_toggle_q) & ~in_reset_q & ~rst;

  assign execute_write = execute & lite_cmd_write;
  assign execute_read  = execute & ~lite_cmd_write;

  always_ff @(posedge clk) begin
    phase_q         <= lite_phase;
    in_reset_seen_q <= in_reset_q;
  end

  // After a reset we stay in reset for the lite side until a lite edge has
  // seen core_in_reset, because the lite side then aligns its command toggle
  // with ours. Otherwise an old toggle could pass for a new command.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_reset_q   <= 1'b1;
      rsp_toggle_q <= 1'b0;
    end else begin
      if (lite_edge & in_reset_seen_q) begin
        in_reset_q <= 1'b0;
      end
      if (execute) begin
        rsp_toggle_q <= lite_cmd_toggle;
      end
    end
  end

  // address decode and read data, byte offset ignored
  assign unused_byte_offset = ^lite_cmd_addr[1:0];

  assign strobe_mask = {{8{lite_cmd_wstrb[3]}}, {8{lite_cmd_wstrb[2]}}, {8{lite_cmd_wstrb[1]}}, {8{lite_cmd_wstrb[0]}}};
  assign write_bits  = lite_cmd_wdata & strobe_mask;

  assign fifo_nonempty = fifo_count_q != 4'd0;
  assign complete_word = fifo_nonempty ? {1'b1, fifo_q[fifo_head_q]} : 32'd0;

  always_comb begin
    mapped             = 1'b1;
    read_data          = 32'd0;
    select_ctrl        = 1'b0;
    select_settle      = 1'b0;
    select_threshold   = 1'b0;
    select_round_limit = 1'b0;
    select_desc_tag    = 1'b0;
    select_desc_src_lo = 1'b0;
    select_desc_src_hi = 1'b0;
    select_desc_dst_lo = 1'b0;
    select_desc_dst_hi = 1'b0;
    select_desc_push   = 1'b0;
    select_complete    = 1'b0;
    select_irq_status  = 1'b0;
    select_irq_enable  = 1'b0;
    case (lite_cmd_addr[11:2])
      REG_ID[11:2]: begin
        read_data = BLOCK_ID;
      end
      REG_CONFIG[11:2]: begin
        read_data = {12'd0, 4'(HOLDS), 8'(QUEUE_DEPTH), 8'(SLOTS)};
      end
      REG_CTRL[11:2]: begin
        select_ctrl = 1'b1;
        read_data   = {31'd0, enable_q};
      end
      REG_SETTLE[11:2]: begin
        select_settle = 1'b1;
        read_data     = {16'd0, settle_q};
      end
      REG_THRESHOLD[11:2]: begin
        select_threshold = 1'b1;
        read_data        = {25'd0, threshold_q};
      end
      REG_ROUND_LIMIT[11:2]: begin
        select_round_limit = 1'b1;
        read_data          = {28'd0, round_limit_q};
      end
      REG_SETTLE_MIN[11:2]: begin
        read_data = {16'd0, SETTLE_FLOOR};
      end
      REG_DESC_TAG[11:2]: begin
        select_desc_tag = 1'b1;
        read_data       = {4'd0, desc_tag_q};
      end
      REG_DESC_SRC_LO[11:2]: begin
        select_desc_src_lo = 1'b1;
        read_data          = desc_src_frame_q[31:0];
      end
      REG_DESC_SRC_HI[11:2]: begin
        select_desc_src_hi = 1'b1;
        read_data          = {28'd0, desc_src_frame_q[35:32]};
      end
      REG_DESC_DST_LO[11:2]: begin
        select_desc_dst_lo = 1'b1;
        read_data          = desc_dst_frame_q[31:0];
      end
      REG_DESC_DST_HI[11:2]: begin
        select_desc_dst_hi = 1'b1;
        read_data          = {28'd0, desc_dst_frame_q[35:32]};
      end
      REG_DESC_PUSH[11:2]: begin
        select_desc_push = 1'b1;
      end
      REG_QUEUE_STATUS[11:2]: begin
        read_data = {1'b0, slots_in_use, 6'd0, queue_count == 8'd0, queue_full, 8'd0, queue_count};
      end
      REG_COMPLETE[11:2]: begin
        select_complete = 1'b1;
        read_data       = complete_word;
      end
      REG_PAGES_DONE[11:2]: begin
        read_data = pages_done_q;
      end
      REG_PAGES_ABORTED[11:2]: begin
        read_data = pages_aborted_q;
      end
      REG_IRQ_STATUS[11:2]: begin
        select_irq_status = 1'b1;
        read_data         = {30'd0, push_refused_q, fifo_nonempty};
      end
      REG_IRQ_ENABLE[11:2]: begin
        select_irq_enable = 1'b1;
        read_data         = {30'd0, irq_enable_q};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // response code
  assign push_refused = lite_cmd_write & select_desc_push & queue_full;

  always_comb begin
    response = RESP_OKAY;
    if (!mapped) begin
      response = RESP_DECERR;
    end else if (push_refused) begin
      response = RESP_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      rsp_resp_q  <= response;
      rsp_rdata_q <= read_data;
    end
  end

  // read-write registers, byte strobes honoured
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q         <= 1'b0;
      settle_q         <= SETTLE_RESET;
      threshold_q      <= 7'd4;
      round_limit_q    <= 4'd4;
      desc_tag_q       <= '0;
      desc_src_frame_q <= '0;
      desc_dst_frame_q <= '0;
      irq_enable_q     <= '0;
    end else if (execute_write) begin
      if (select_ctrl) begin
        enable_q <= (enable_q & ~strobe_mask[0]) | write_bits[0];
      end
      if (select_settle) begin
        settle_q <= (settle_q & ~strobe_mask[15:0]) | write_bits[15:0];
      end
      if (select_threshold) begin
        threshold_q <= (threshold_q & ~strobe_mask[6:0]) | write_bits[6:0];
      end
      if (select_round_limit) begin
        round_limit_q <= (round_limit_q & ~strobe_mask[3:0]) | write_bits[3:0];
      end
      if (select_desc_tag) begin
        desc_tag_q <= (desc_tag_q & ~strobe_mask[27:0]) | write_bits[27:0];
      end
      if (select_desc_src_lo) begin
        desc_src_frame_q[31:0] <= (desc_src_frame_q[31:0] & ~strobe_mask) | write_bits;
      end
      if (select_desc_src_hi) begin
        desc_src_frame_q[35:32] <= (desc_src_frame_q[35:32] & ~strobe_mask[3:0]) | write_bits[3:0];
      end
      if (select_desc_dst_lo) begin
        desc_dst_frame_q[31:0] <= (desc_dst_frame_q[31:0] & ~strobe_mask) | write_bits;
      end
      if (select_desc_dst_hi) begin
        desc_dst_frame_q[35:32] <= (desc_dst_frame_q[35:32] & ~strobe_mask[3:0]) | write_bits[3:0];
      end
      if (select_irq_enable) begin
        irq_enable_q <= (irq_enable_q & ~strobe_mask[1:0]) | write_bits[1:0];
      end
    end
  end

  // The settle interval never drops below SETTLE_MIN, the fabric's longest commit time of a host write.
  // A shorter one lets a copy read a line before an earlier host write to it has landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_settle_q <= SETTLE_RESET;
    end else if (settle_q < SETTLE_FLOOR) begin
      cfg_settle_q <= SETTLE_FLOOR;
    end else begin
      cfg_settle_q <= settle_q;
    end
  end

  // descriptor push, refused when the queue is full
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid_q <= 1'b0;
    end else begin
      push_valid_q <= execute_write & select_desc_push & ~queue_full;
    end
  end

  // interrupt status
  always_ff @(posedge clk) begin
    if (rst) begin
      push_refused_q <= 1'b0;
      irq_pending_q  <= '0;
    end else begin
      if (execute_write & push_refused) begin
        push_refused_q <= 1'b1;
      end else if (execute_write & select_irq_status & write_bits[1]) begin
        push_refused_q <= 1'b0;
      end
      irq_pending_q <= {push_refused_q, fifo_nonempty} & irq_enable_q;
    end
  end

  // completion FIFO, a read of COMPLETE pops
  assign fifo_push = done_valid & fifo_ready_q;
  assign fifo_pop  = execute_read & select_complete & fifo_nonempty;

  always_comb begin
    fifo_count_next = fifo_count_q;
    if (fifo_push & ~fifo_pop) begin
      fifo_count_next = fifo_count_q + 4'd1;
    end else if (fifo_pop & ~fifo_push) begin
      fifo_count_next = fifo_count_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_q[fifo_tail_q] <= {done_aborted, done_resp, done_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
      fifo_ready_q <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_tail_q <= fifo_tail_q + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head_q <= fifo_head_q + 3'd1;
      end
      fifo_count_q <= fifo_count_next;
      fifo_ready_q <= fifo_count_next != 4'(FIFO_DEPTH);
    end
  end

  // page counters, both wrap
  always_ff @(posedge clk) begin
    if (rst) begin
      pages_done_q    <= '0;
      pages_aborted_q <= '0;
    end else if (fifo_push) begin
      if (done_aborted) begin
        pages_aborted_q <= pages_aborted_q + 32'd1;
      end else begin
        pages_done_q <= pages_done_q + 32'd1;
      end
    end
  end

  assign core_rsp_toggle = rsp_toggle_q;
  assign core_rsp_resp   = rsp_resp_q;
  assign core_rsp_rdata  = rsp_rdata_q;
  assign core_in_reset   = in_reset_q;

  assign cfg_enable      = enable_q;
  assign cfg_settle      = cfg_settle_q;
  assign cfg_threshold   = threshold_q;
  assign cfg_round_limit = round_limit_q;

  assign push_valid      = push_valid_q;
  assign push_tag        = desc_tag_q;
  assign push_src_frame  = desc_src_frame_q;
  assign push_dst_frame  = desc_dst_frame_q;

  assign done_ready      = fifo_ready_q;
  assign irq_pending     = irq_pending_q;

endmodule
