// OSUNA-PME top: page migration engine of the CXL tiered-memory expander

module osuna_pme #(
  parameter int SLOTS      = 43,
  parameter int HOLDS      = 4,
  parameter int SETTLE_MIN = 8
) (
  // clocks and resets
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  // snoop port 0
  input  logic         snoop0_valid,
  output logic         snoop0_ready,
  input  logic [63:0]  snoop0_req,

  // snoop port 1
  input  logic         snoop1_valid,
  output logic         snoop1_ready,
  input  logic [63:0]  snoop1_req,

  // remap update
  output logic         remap_valid,
  input  logic         remap_ready,
  output logic [63:0]  remap_data,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // AXI4 master, write address
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [13:0]  m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,

  // AXI4 master, write data
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wuser,

  // AXI4 master, write response
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [13:0]  m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AXI4 master, read address
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [13:0]  m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,

  // AXI4 master, read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [13:0]  m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_ruser,

  // read-return feedthrough
  input  logic [543:0] ft_in,
  output logic [543:0] ft_out,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst;
  logic lite_rst;

  pme_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n (rst_n),
    .rst    (rst)
  );

  pme_reset_sync u_lite_reset_sync (
    .clk       (lite_clk),
    .arst_n (lite_rst_n),
    .rst    (lite_rst)
  );

  // Scan chains are stitched in layout. test_mode is a chip-level test port that the block does not use,
  // since every reset is synchronous and its synchronizer flops are on the chains.
  logic unused_test_inputs;

  assign scan_out           = '0;
  assign unused_test_inputs = ^{scan_in, test_mode};

  // configuration
  logic        cfg_enable;
  logic [15:0] cfg_settle;
  logic [6:0]  cfg_threshold;
  logic [3:0]  cfg_round_limit;

  // descriptor queue
  logic        push_valid;
  logic [27:0] push_tag;
  logic [35:0] push_src_frame;
  logic [35:0] push_dst_frame;
  logic        queue_full;
  logic [7:0]  queue_count;
  logic        pop_valid;
  logic        pop_ready;
  logic [27:0] pop_tag;
  logic [35:0] pop_src_frame;
  logic [35:0] pop_dst_frame;

  // slot table to snoop match and bitmap
  logic             assign_valid;
  logic [5:0]       assign_slot;
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] parity;
  logic [5:0]       tag_read_slot;
  logic [27:0]      tag_read_data;
  logic             clear_assign_valid;
  logic [5:0]       clear_assign_slot;
  logic             clear_flip_valid;
  logic [5:0]       clear_flip_slot;
  logic             clear_flip_parity;
  logic             read_valid;
  logic [5:0]       read_slot;
  logic             read_even;
  logic             read_odd;
  logic             read_fill;
  logic             read_load;
  logic [6:0]       read_floor;
  logic             count_valid;
  logic [5:0]       count_slot;
  logic [6:0]       count_value;
  logic             next_ready;
  logic             row_swap;
  logic             line_valid;
  logic             line_empty;
  logic             line_last;
  logic [2:0]       line_count;
  logic [5:0]       line_index;
  logic             line_take;

  // marks
  logic [1:0]      mark_valid;
  logic [1:0][5:0] mark_slot;
  logic [1:0][5:0] mark_line;
  logic [1:0]      mark_parity;

  // copy engine
  logic             cmd_valid;
  logic             cmd_ready;
  logic [5:0]       cmd_slot;
  logic [5:0]       cmd_line;
  logic [35:0]      cmd_src_frame;
  logic [35:0]      cmd_dst_frame;
  logic [SLOTS-1:0] slot_idle;
  logic [SLOTS-1:0] slot_abort;
  logic             error_valid;
  logic [5:0]       error_slot;
  logic [1:0]       error_resp;

  // quiesce
  logic                   quiesce_start;
  logic [5:0]             quiesce_slot;
  logic                   quiesce_full;
  logic [HOLDS-1:0]       hold_next;
  logic [HOLDS-1:0][27:0] held_tag;
  logic                   final_request;
  logic [5:0]             final_slot;
  logic                   final_start;
  logic                   final_done;
  logic [5:0]             final_done_slot;
  logic                   remap_done;
  logic [5:0]             remap_slot;
  logic                   remap_allow;
  logic                   remap_read;
  logic [5:0]             remap_read_slot;
  logic                   remap_read_valid;
  logic [35:0]            remap_read_frame;

  // status and completion records
  logic [6:0]  slots_in_use;
  logic        done_valid;
  logic        done_ready;
  logic        done_aborted;
  logic [1:0]  done_resp;
  logic [27:0] done_tag;

  // lite command and response
  logic        lite_phase;
  logic        lite_cmd_toggle;
  logic        lite_cmd_write;
  logic [11:0] lite_cmd_addr;
  logic [31:0] lite_cmd_wdata;
  logic [3:0]  lite_cmd_wstrb;
  logic        core_rsp_toggle;
  logic [1:0]  core_rsp_resp;
  logic [31:0] core_rsp_rdata;
  logic        core_in_reset;
  logic [1:0]  irq_pending;

  pme_snoop_match #(
    .SLOTS (SLOTS),
    .HOLDS (HOLDS)
  ) u_snoop (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .snoop_valid   ({snoop1_valid, snoop0_valid}),
    .snoop_ready   ({snoop1_ready, snoop0_ready}),
    .snoop_req     ({snoop1_req, snoop0_req}),
    .assign_valid  (assign_valid),
    .assign_slot   (assign_slot),
    .assign_tag    (pop_tag),
    .live          (live),
    .parity        (parity),
    .tag_read_slot (tag_read_slot),
    .tag_read_data (tag_read_data),
    .hold_next     (hold_next),
    .held_tag      (held_tag),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .mark_line     (mark_line),
    .mark_parity   (mark_parity)
  );

  pme_bitmap #(
    .SLOTS (SLOTS)
  ) u_bitmap (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .mark_valid         (mark_valid),
    .mark_slot          (mark_slot),
    .mark_line          (mark_line),
    .mark_parity        (mark_parity),
    .clear_assign_valid (clear_assign_valid),
    .clear_assign_slot  (clear_assign_slot),
    .clear_flip_valid   (clear_flip_valid),
    .clear_flip_slot    (clear_flip_slot),
    .clear_flip_parity  (clear_flip_parity),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_even          (read_even),
    .read_odd           (read_odd),
    .read_fill          (read_fill),
    .read_load          (read_load),
    .read_floor         (read_floor),
    .count_valid        (count_valid),
    .count_slot         (count_slot),
    .count_value        (count_value),
    .next_ready         (next_ready),
    .row_swap           (row_swap),
    .line_valid         (line_valid),
    .line_empty         (line_empty),
    .line_last          (line_last),
    .line_count         (line_count),
    .line_index         (line_index),
    .line_take          (line_take)
  );

  pme_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_settle         (cfg_settle),
    .cfg_threshold      (cfg_threshold),
    .cfg_round_limit    (cfg_round_limit),
    .pop_valid          (pop_valid),
    .pop_ready          (pop_ready),
    .pop_tag            (pop_tag),
    .pop_src_frame      (pop_src_frame),
    .pop_dst_frame      (pop_dst_frame),
    .assign_valid       (assign_valid),
    .assign_slot        (assign_slot),
    .live               (live),
    .parity             (parity),
    .tag_read_slot      (tag_read_slot),
    .tag_read_data      (tag_read_data),
    .clear_assign_valid (clear_assign_valid),
    .clear_assign_slot  (clear_assign_slot),
    .clear_flip_valid   (clear_flip_valid),
    .clear_flip_slot    (clear_flip_slot),
    .clear_flip_parity  (clear_flip_parity),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_even          (read_even),
    .read_odd           (read_odd),
    .read_fill          (read_fill),
    .read_load          (read_load),
    .read_floor         (read_floor),
    .count_valid        (count_valid),
    .count_slot         (count_slot),
    .count_value        (count_value),
    .next_ready         (next_ready),
    .row_swap           (row_swap),
    .line_valid         (line_valid),
    .line_empty         (line_empty),
    .line_last          (line_last),
    .line_count         (line_count),
    .line_index         (line_index),
    .line_take          (line_take),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_slot           (cmd_slot),
    .cmd_line           (cmd_line),
    .cmd_src_frame      (cmd_src_frame),
    .cmd_dst_frame      (cmd_dst_frame),
    .slot_idle          (slot_idle),
    .slot_abort         (slot_abort),
    .error_valid        (error_valid),
    .error_slot         (error_slot),
    .error_resp         (error_resp),
    .quiesce_start      (quiesce_start),
    .quiesce_slot       (quiesce_slot),
    .quiesce_full       (quiesce_full),
    .final_request      (final_request),
    .final_slot         (final_slot),
    .final_start        (final_start),
    .final_done         (final_done),
    .final_done_slot    (final_done_slot),
    .remap_done         (remap_done),
    .remap_slot         (remap_slot),
    .remap_allow        (remap_allow),
    .remap_read         (remap_read),
    .remap_read_slot    (remap_read_slot),
    .remap_read_valid   (remap_read_valid),
    .remap_read_frame   (remap_read_frame),
    .slots_in_use       (slots_in_use),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_aborted       (done_aborted),
    .done_resp          (done_resp),
    .done_tag           (done_tag)
  );

  pme_quiesce #(
    .SLOTS (SLOTS),
    .HOLDS (HOLDS)
  ) u_quiesce (
    .clk              (clk),
    .rst              (rst),
    .cfg_settle       (cfg_settle),
    .start            (quiesce_start),
    .start_slot       (quiesce_slot),
    .full             (quiesce_full),
    .tag_read_data    (tag_read_data),
    .hold_next        (hold_next),
    .held_tag         (held_tag),
    .slot_idle        (slot_idle),
    .error_valid      (error_valid),
    .error_slot       (error_slot),
    .final_request    (final_request),
    .final_slot       (final_slot),
    .final_start      (final_start),
    .final_done       (final_done),
    .final_done_slot  (final_done_slot),
    .remap_valid      (remap_valid),
    .remap_ready      (remap_ready),
    .remap_data       (remap_data),
    .remap_done       (remap_done),
    .remap_slot       (remap_slot),
    .remap_allow      (remap_allow),
    .remap_read       (remap_read),
    .remap_read_slot  (remap_read_slot),
    .remap_read_valid (remap_read_valid),
    .remap_read_frame (remap_read_frame)
  );

  pme_copy #(
    .SLOTS (SLOTS)
  ) u_copy (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_slot      (cmd_slot),
    .cmd_line      (cmd_line),
    .cmd_src_frame (cmd_src_frame),
    .cmd_dst_frame (cmd_dst_frame),
    .slot_idle     (slot_idle),
    .slot_abort    (slot_abort),
    .error_valid   (error_valid),
    .error_slot    (error_slot),
    .error_resp    (error_resp),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wuser   (m_axi_wuser),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_ruser   (m_axi_ruser)
  );

  pme_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push_valid     (push_valid),
    .push_tag       (push_tag),
    .push_src_frame (push_src_frame),
    .push_dst_frame (push_dst_frame),
    .full           (queue_full),
    .count          (queue_count),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_tag        (pop_tag),
    .pop_src_frame  (pop_src_frame),
    .pop_dst_frame  (pop_dst_frame)
  );

  pme_regs #(
    .SLOTS      (SLOTS),
    .HOLDS      (HOLDS),
    .SETTLE_MIN (SETTLE_MIN)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .lite_phase      (lite_phase),
    .lite_cmd_toggle (lite_cmd_toggle),
    .lite_cmd_write  (lite_cmd_write),
    .lite_cmd_addr   (lite_cmd_addr),
    .lite_cmd_wdata  (lite_cmd_wdata),
    .lite_cmd_wstrb  (lite_cmd_wstrb),
    .core_rsp_toggle (core_rsp_toggle),
    .core_rsp_resp   (core_rsp_resp),
    .core_rsp_rdata  (core_rsp_rdata),
    .core_in_reset   (core_in_reset),
    .cfg_enable      (cfg_enable),
    .cfg_settle      (cfg_settle),
    .cfg_threshold   (cfg_threshold),
    .cfg_round_limit (cfg_round_limit),
    .push_valid      (push_valid),
    .push_tag        (push_tag),
    .push_src_frame  (push_src_frame),
    .push_dst_frame  (push_dst_frame),
    .queue_full      (queue_full),
    .queue_count     (queue_count),
    .slots_in_use    (slots_in_use),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_aborted    (done_aborted),
    .done_resp       (done_resp),
    .done_tag        (done_tag),
    .irq_pending     (irq_pending)
  );

  pme_lite_port u_lite (
    .lite_clk        (lite_clk),
    .rst             (lite_rst),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .lite_phase      (lite_phase),
    .lite_cmd_toggle (lite_cmd_toggle),
    .lite_cmd_write  (lite_cmd_write),
    .lite_cmd_addr   (lite_cmd_addr),
    .lite_cmd_wdata  (lite_cmd_wdata),
    .lite_cmd_wstrb  (lite_cmd_wstrb),
    .core_rsp_toggle (core_rsp_toggle),
    .core_rsp_resp   (core_rsp_resp),
    .core_rsp_rdata  (core_rsp_rdata),
    .core_in_reset   (core_in_reset),
    .irq_pending     (irq_pending)
  );

  pme_feedthrough #(
    .WIDTH (544)
  ) u_feedthrough (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

endmodule
