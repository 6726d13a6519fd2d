// Copy engine: reads each commanded line from its source frame and writes it to its destination frame
//
// A line command takes a free buffer entry, stores its slot, line and low destination bits in the
// metadata macro and issues the read with ID {slot, entry}. Read beats are written into their half
// of the entry as they arrive, in any order across IDs. A line whose last beat has arrived waits in
// the ready set until its metadata is read back, its write address is issued and its two beats are
// read out of the buffer onto the write channel. The write response frees the entry. One counter per
// slot follows its lines from command to release, and the first error of a slot is reported once.

module pme_copy #(
  parameter int SLOTS = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // line commands
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [5:0]         cmd_slot,
  input  logic [5:0]         cmd_line,
  input  logic [35:0]        cmd_src_frame,
  input  logic [35:0]        cmd_dst_frame,

  // slot state
  output logic [SLOTS-1:0]   slot_idle,
  input  logic [SLOTS-1:0]   slot_abort,

  // error responses
  output logic               error_valid,
  output logic [5:0]         error_slot,
  output logic [1:0]         error_resp,

  // AXI4 master, write address
  output logic               m_axi_awvalid,
  input  logic               m_axi_awready,
  output logic [13:0]        m_axi_awid,
  output logic [47:0]        m_axi_awaddr,
  output logic [7:0]         m_axi_awlen,
  output logic [2:0]         m_axi_awsize,
  output logic [1:0]         m_axi_awburst,
  output logic [3:0]         m_axi_awcache,
  output logic [2:0]         m_axi_awprot,

  // AXI4 master, write data
  output logic               m_axi_wvalid,
  input  logic               m_axi_wready,
  output logic [255:0]       m_axi_wdata,
  output logic [31:0]        m_axi_wstrb,
  output logic               m_axi_wlast,
  output logic               m_axi_wuser,

  // AXI4 master, write response
  input  logic               m_axi_bvalid,
  output logic               m_axi_bready,
  input  logic [13:0]        m_axi_bid,
  input  logic [1:0]         m_axi_bresp,

  // AXI4 master, read address
  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  output logic [13:0]        m_axi_arid,
  output logic [47:0]        m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  output logic [2:0]         m_axi_arsize,
  output logic [1:0]         m_axi_arburst,
  output logic [3:0]         m_axi_arcache,
  output logic [2:0]         m_axi_arprot,

  // AXI4 master, read data
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,
  input  logic [13:0]        m_axi_rid,
  input  logic [255:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,
  input  logic               m_axi_ruser
);

  // command side
  logic               cmd_ready_q;
  logic               cmd_take;
  logic [255:0]       free_q;
  logic               free_valid;
  logic [7:0]         free_index;

  logic               arvalid_q;
  logic [13:0]        arid_q;
  logic [41:0]        araddr_q;

  logic               meta_write_q;
  logic [7:0]         cmd_entry_q;
  logic [5:0]         cmd_slot_q;
  logic [5:0]         cmd_line_q;
  logic [35:0]        cmd_dst_q;
  logic [15:0]        dst_high_q [SLOTS];

  // metadata macro
  logic               meta_ce;
  logic [7:0]         meta_addr;
  logic [31:0]        meta_wdata;
  logic [31:0]        meta_rdata;

  // read data side
  logic               rready_q;
  logic               r_valid_q;
  logic [13:0]        r_id_q;
  logic [255:0]       r_data_q;
  logic [1:0]         r_resp_q;
  logic               r_last_q;
  logic               r_user_q;
  logic [7:0]         r_entry;
  logic [5:0]         r_slot;

  logic [1:0]         hold_valid_q;
  logic [7:0]         hold_entry_q [2];
  logic [255:0]       hold_data_q [2];

  logic [255:0]       poison0_q;
  logic [255:0]       poison1_q;
  logic [255:0]       ready_q;

  // copy buffer
  logic [1:0]         to_pair;
  logic [1:0]         buffer_read;
  logic [1:0]         buffer_write;
  logic [1:0]         buffer_ce;
  logic [7:0]         buffer_addr [2];
  logic [255:0]       buffer_wdata [2];
  logic [255:0]       buffer_rdata [2];

  // write issue
  logic               ready_valid;
  logic [7:0]         ready_index;
  logic               write_take;
  logic               meta_read_q;
  logic [7:0]         meta_read_entry_q;
  logic [1:0]         meta_read_poison_q;
  logic               meta_valid_q;
  logic [31:0]        meta_q;
  logic [7:0]         meta_entry_q;
  logic [1:0]         meta_poison_q;
  logic [5:0]         meta_slot;
  logic [5:0]         meta_line;
  logic [19:0]        meta_dst_low;
  logic               meta_drop;
  logic               aw_load;

  logic               drop_valid_q;
  logic [7:0]         drop_entry_q;
  logic [5:0]         drop_slot_q;

  logic               awvalid_q;
  logic [13:0]        awid_q;
  logic [41:0]        awaddr_q;
  logic [1:0]         aw_poison_q;
  logic [1:0]         aw_gap_q;

  // write data side
  logic [1:0]         line_count_q;
  logic [7:0]         line_entry_q [2];
  logic [1:0]         line_poison_q [2];
  logic               line_beat_q;
  logic               line_push;
  logic               line_pop;

  logic [1:0]         read_flight_q;
  logic [1:0]         read_poison_q;
  logic [1:0]         cap_valid_q;
  logic [1:0]         cap_poison_q;
  logic [255:0]       cap_data_q [2];

  logic               w_beat_q;
  logic               w_load;
  logic               wvalid_q;
  logic [255:0]       wdata_q;
  logic               wlast_q;
  logic               wuser_q;

  // write response side
  logic               bready_q;
  logic               b_valid_q;
  logic [13:0]        b_id_q;
  logic [1:0]         b_resp_q;
  logic [7:0]         b_entry;
  logic [5:0]         b_slot;

  // slot state
  logic [8:0]         count_q [SLOTS];
  logic [SLOTS-1:0]   idle_q;
  logic [SLOTS-1:0]   error_flag_q;
  logic [SLOTS-1:0]   error_pending_q;
  logic [1:0]         error_code_q [SLOTS];
  logic               r_error;
  logic               b_error;
  logic               report_found;
  logic [5:0]         report_slot;
  logic               error_valid_q;
  logic [5:0]         error_slot_q;
  logic [1:0]         error_resp_q;

  // entry allocation
  assign cmd_take = cmd_valid & cmd_ready_q;

  pme_copy_pick u_free_pick (
    .clk     (clk),
    .rst     (rst),
    .request (free_q),
    .take    (cmd_take),
    .valid   (free_valid),
    .index   (free_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready_q <= 1'b0;
    end else begin
      cmd_ready_q <= free_valid & ~cmd_take & ~(arvalid_q & ~m_axi_arready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end else begin
      if (cmd_take) begin
        free_q[free_index] <= 1'b0;
      end
      if (b_valid_q) begin
        free_q[b_entry] <= 1'b1;
      end
      if (drop_valid_q) begin
        free_q[drop_entry_q] <= 1'b1;
      end
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
    end else if (cmd_take) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      arid_q   <= {cmd_slot, free_index};
      araddr_q <= {cmd_src_frame, cmd_line};
    end
  end

  // command register for the metadata write
  always_ff @(posedge clk) begin
    if (rst) begin
      meta_write_q <= 1'b0;
    end else begin
      meta_write_q <= cmd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      cmd_entry_q <= free_index;
      cmd_slot_q  <= cmd_slot;
      cmd_line_q  <= cmd_line;
      cmd_dst_q   <= cmd_dst_frame;
    end
  end

  // A slot keeps one destination frame while any of its lines is in flight, so the upper
  // sixteen frame bits are kept once per slot and only the lower twenty go into the metadata.
  always_ff @(posedge clk) begin
    if (meta_write_q) begin
      dst_high_q[cmd_slot_q] <= cmd_dst_q[35:20];
    end
  end

  // metadata macro
  assign meta_ce    = meta_write_q | write_take;
  assign meta_addr  = meta_write_q ? cmd_entry_q : ready_index;
  assign meta_wdata = {cmd_dst_q[19:0], cmd_line_q, cmd_slot_q};

  pme_meta_ram u_meta (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (meta_ce),
    .we      (meta_write_q),
    .addr    (meta_addr),
    .wdata   (meta_wdata),
    .rdata   (meta_rdata)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q  <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q  <= 1'b1;
      r_valid_q <= m_axi_rvalid & rready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid & rready_q) begin
      r_id_q   <= m_axi_rid;
      r_data_q <= m_axi_rdata;
      r_resp_q <= m_axi_rresp;
      r_last_q <= m_axi_rlast;
      r_user_q <= m_axi_ruser;
    end
  end

  assign r_entry = r_id_q[7:0];
  assign r_slot  = r_id_q[13:8];

  // Buffer access per macro pair. A buffer read never takes a pair whose holding register is
  // full, so a beat that meets a read always finds the register empty and rready can stay high.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      to_pair[p]      = r_valid_q & (r_last_q == p[0]);
      buffer_read[p]  = (line_count_q != 2'd0) & (line_beat_q == p[0]) & ~cap_valid_q[p]
                        & ~read_flight_q[p] & ~hold_valid_q[p];
      buffer_write[p] = ~buffer_read[p] & (hold_valid_q[p] | to_pair[p]);
      buffer_ce[p]    = buffer_read[p] | buffer_write[p];
      if (buffer_read[p]) begin
        buffer_addr[p] = line_entry_q[0];
      end else if (hold_valid_q[p]) begin
        buffer_addr[p] = hold_entry_q[p];
      end else begin
        buffer_addr[p] = r_entry;
      end
      buffer_wdata[p] = hold_valid_q[p] ? hold_data_q[p] : r_data_q;
    end
  end

  // holding registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        hold_valid_q[p] <= 1'b0;
      end else begin
        hold_valid_q[p] <= to_pair[p] & (buffer_read[p] | hold_valid_q[p]);
      end
      if (to_pair[p] & (buffer_read[p] | hold_valid_q[p])) begin
        hold_entry_q[p] <= r_entry;
        hold_data_q[p]  <= r_data_q;
      end
    end
  end

  // copy buffer, macros 0 and 1 hold beat 0, macros 2 and 3 beat 1
  pme_copy_ram u_buffer0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce[0]),
    .we      (buffer_write[0]),
    .addr    (buffer_addr[0]),
    .wdata   (buffer_wdata[0][127:0]),
    .rdata   (buffer_rdata[0][127:0])
  );

  pme_copy_ram u_buffer1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce[0]),
    .we      (buffer_write[0]),
    .addr    (buffer_addr[0]),
    .wdata   (buffer_wdata[0][255:128]),
    .rdata   (buffer_rdata[0][255:128])
  );

  pme_copy_ram u_buffer2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce[1]),
    .we      (buffer_write[1]),
    .addr    (buffer_addr[1]),
    .wdata   (buffer_wdata[1][127:0]),
    .rdata   (buffer_rdata[1][127:0])
  );

  pme_copy_ram u_buffer3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce[1]),
    .we      (buffer_write[1]),
    .addr    (buffer_addr[1]),
    .wdata   (buffer_wdata[1][255:128]),
    .rdata   (buffer_rdata[1][255:128])
  );

  // poison per entry and beat
  always_ff @(posedge clk) begin
    if (r_valid_q & ~r_last_q) begin
      poison0_q[r_entry] <= r_user_q;
    end
    if (r_valid_q & r_last_q) begin
      poison1_q[r_entry] <= r_user_q;
    end
  end

  // ready set
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      if (write_take) begin
        ready_q[ready_index] <= 1'b0;
      end
      if (r_valid_q & r_last_q) begin
        ready_q[r_entry] <= 1'b1;
      end
    end
  end

  pme_copy_pick u_ready_pick (
    .clk     (clk),
    .rst     (rst),
    .request (ready_q),
    .take    (write_take),
    .valid   (ready_valid),
    .index   (ready_index)
  );

  // metadata read
  assign write_take = ready_valid & ~meta_write_q & ~meta_read_q & ~meta_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_read_q <= 1'b0;
    end else begin
      meta_read_q <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      meta_read_entry_q  <= ready_index;
      meta_read_poison_q <= {poison1_q[ready_index], poison0_q[ready_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid_q <= 1'b0;
    end else if (meta_read_q) begin
      meta_valid_q <= 1'b1;
    end else if (meta_drop | aw_load) begin
      meta_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_read_q) begin
      meta_q        <= meta_rdata;
      meta_entry_q  <= meta_read_entry_q;
      meta_poison_q <= meta_read_poison_q;
    end
  end

  assign meta_slot    = meta_q[5:0];
  assign meta_line    = meta_q[11:6];
  assign meta_dst_low = meta_q[31:12];

  // Lines of an aborted or failed slot are dropped here, after their reads have returned.
  assign meta_drop = meta_valid_q & (slot_abort[meta_slot] | error_flag_q[meta_slot]);
  assign aw_load   = meta_valid_q & ~meta_drop & ~awvalid_q & (aw_gap_q == 2'd0) & (line_count_q != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= meta_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_drop) begin
      drop_entry_q <= meta_entry_q;
      drop_slot_q  <= meta_slot;
    end
  end

  // write address, at most one every four cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      aw_gap_q  <= 2'd0;
    end else begin
      if (aw_load) begin
        awvalid_q <= 1'b1;
      end else if (m_axi_awready) begin
        awvalid_q <= 1'b0;
      end
      if (aw_load) begin
        aw_gap_q <= 2'd3;
      end else if (aw_gap_q != 2'd0) begin
        aw_gap_q <= aw_gap_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      awid_q      <= {meta_slot, meta_entry_q};
      awaddr_q    <= {dst_high_q[meta_slot], meta_dst_low, meta_line};
      aw_poison_q <= meta_poison_q;
    end
  end

  // Lines whose address has been accepted, in address order. The buffer reads of their beats
  // start only after the address handshake, so write data never goes ahead of its address.
  assign line_push = awvalid_q & m_axi_awready;
  assign line_pop  = buffer_read[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count_q <= 2'd0;
      line_beat_q  <= 1'b0;
    end else begin
      line_count_q <= line_count_q + 2'(line_push) - 2'(line_pop);
      if (buffer_read[0] | buffer_read[1]) begin
        line_beat_q <= ~line_beat_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      line_entry_q[0]  <= line_entry_q[1];
      line_poison_q[0] <= line_poison_q[1];
    end
    if (line_push & (line_count_q == 2'(line_pop))) begin
      line_entry_q[0]  <= awid_q[7:0];
      line_poison_q[0] <= aw_poison_q;
    end
    if (line_push & (line_count_q == 2'd1) & ~line_pop) begin
      line_entry_q[1]  <= awid_q[7:0];
      line_poison_q[1] <= aw_poison_q;
    end
  end

  // buffer read capture, one register per macro pair
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        read_flight_q[p] <= 1'b0;
        cap_valid_q[p]   <= 1'b0;
      end else begin
        read_flight_q[p] <= buffer_read[p];
        if (read_flight_q[p]) begin
          cap_valid_q[p] <= 1'b1;
        end else if (w_load & (w_beat_q == p[0])) begin
          cap_valid_q[p] <= 1'b0;
        end
      end
      if (buffer_read[p]) begin
        read_poison_q[p] <= line_poison_q[0][p];
      end
      if (read_flight_q[p]) begin
        cap_data_q[p]   <= buffer_rdata[p];
        cap_poison_q[p] <= read_poison_q[p];
      end
    end
  end

  // write data register
  assign w_load = (~wvalid_q | m_axi_wready) & cap_valid_q[w_beat_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid_q <= 1'b0;
      w_beat_q <= 1'b0;
    end else begin
      if (w_load) begin
        wvalid_q <= 1'b1;
        w_beat_q <= ~w_beat_q;
      end else if (m_axi_wready) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      wdata_q <= cap_data_q[w_beat_q];
      wlast_q <= w_beat_q;
      wuser_q <= cap_poison_q[w_beat_q];
    end
  end

  // write response register
  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q  <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q  <= 1'b1;
      b_valid_q <= m_axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid & bready_q) begin
      b_id_q   <= m_axi_bid;
      b_resp_q <= m_axi_bresp;
    end
  end

  assign b_entry = b_id_q[7:0];
  assign b_slot  = b_id_q[13:8];

  // Lines in flight per slot, from the command until the write response or the drop frees
  // the entry. One counter covers both directions, since only its zero is seen outside.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        count_q[s] <= 9'd0;
      end else begin
        count_q[s] <= count_q[s]
                      + 9'(cmd_take & (cmd_slot == 6'(s)))
                      - 9'(b_valid_q & (b_slot == 6'(s)))
                      - 9'(drop_valid_q & (drop_slot_q == 6'(s)));
      end
    end
  end

  // error tracking per slot
  assign r_error = r_valid_q & r_resp_q[1];
  assign b_error = b_valid_q & b_resp_q[1];

  // The flag drops the slot's remaining lines at once and hides its later errors. It clears only
  // when the slot has nothing in flight and its error has been reported.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        error_flag_q[s]    <= 1'b0;
        error_pending_q[s] <= 1'b0;
      end else begin
        if ((r_error & (r_slot == 6'(s))) | (b_error & (b_slot == 6'(s)))) begin
          error_flag_q[s] <= 1'b1;
        end else if ((count_q[s] == 9'd0) & ~error_pending_q[s]) begin
          error_flag_q[s] <= 1'b0;
        end
        if (~error_flag_q[s] & ((r_error & (r_slot == 6'(s))) | (b_error & (b_slot == 6'(s))))) begin
          error_pending_q[s] <= 1'b1;
        end else if (report_found & (report_slot == 6'(s))) begin
          error_pending_q[s] <= 1'b0;
        end
      end
      if (~error_flag_q[s] & r_error & (r_slot == 6'(s))) begin
        error_code_q[s] <= r_resp_q;
      end else if (~error_flag_q[s] & b_error & (b_slot == 6'(s))) begin
        error_code_q[s] <= b_resp_q;
      end
    end
  end

  // report the lowest pending slot
  always_comb begin
    report_found = 1'b0;
    report_slot  = 6'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (error_pending_q[s]) begin
        report_found = 1'b1;
        report_slot  = 6'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= report_found;
    end
  end

  always_ff @(posedge clk) begin
    if (report_found) begin
      error_slot_q <= report_slot;
      error_resp_q <= error_code_q[report_slot];
    end
  end

  // A slot with an unreported error is not idle, so its error reaches the slot table first.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        idle_q[s] <= 1'b1;
      end else begin
        idle_q[s] <= (count_q[s] == 9'd0) & ~error_pending_q[s];
      end
    end
  end

  // outputs
  assign cmd_ready     = cmd_ready_q;
  assign slot_idle     = idle_q;
  assign error_valid   = error_valid_q;
  assign error_slot    = error_slot_q;
  assign error_resp    = error_resp_q;

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_arid    = arid_q;
  assign m_axi_araddr  = {araddr_q, 6'd0};
  assign m_axi_arlen   = 8'd1;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;
  assign m_axi_rready  = rready_q;

  assign m_axi_awvalid = awvalid_q;
  assign m_axi_awid    = awid_q;
  assign m_axi_awaddr  = {awaddr_q, 6'd0};
  assign m_axi_awlen   = 8'd1;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b000;

  assign m_axi_wvalid  = wvalid_q;
  assign m_axi_wdata   = wdata_q;
  assign m_axi_wstrb   = '1;
  assign m_axi_wlast   = wlast_q;
  assign m_axi_wuser   = wuser_q;

  assign m_axi_bready  = bready_q;

endmodule
