// Quiesce and remap of up to HOLDS pages at once
//
// Each context holds one page at the snoop ports, and after the settle interval and once the slot's
// counters are zero it asks the scheduler for the page's final copy. The engine runs the final copies
// one at a time, lowest context first. When every line of a context's copy has had its write
// response, the context queues for the single remap port, which reads the destination frame from the
// slot table and offers one remap at a time from flops, and the context's hold ends in the cycle
// after its own handshake. An error on a held page frees its context at once, with no remap.

module pme_quiesce #(
  parameter int SLOTS = 64,
  parameter int HOLDS = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [15:0]            cfg_settle,

  // start from the slot table
  input  logic                   start,
  input  logic [5:0]             start_slot,
  output logic                   full,
  input  logic [27:0]            tag_read_data,

  // holds at the snoop ports
  output logic [HOLDS-1:0]       hold_next,
  output logic [HOLDS-1:0][27:0] held_tag,

  // copy engine
  input  logic [SLOTS-1:0]       slot_idle,
  input  logic                   error_valid,
  input  logic [5:0]             error_slot,

  // final copy
  output logic                   final_request,
  output logic [5:0]             final_slot,
  input  logic                   final_start,
  input  logic                   final_done,
  input  logic [5:0]             final_done_slot,

  // remap update
  output logic                   remap_valid,
  input  logic                   remap_ready,
  output logic [63:0]            remap_data,
  output logic                   remap_done,
  output logic [5:0]             remap_slot,
  input  logic                   remap_allow,
  output logic                   remap_read,
  output logic [5:0]             remap_read_slot,
  input  logic                   remap_read_valid,
  input  logic [35:0]            remap_read_frame
);

  localparam int INDEX_BITS = HOLDS > 1 ? $clog2(HOLDS) : 1;

  localparam logic [2:0] Q_IDLE   = 3'd0;
  localparam logic [2:0] Q_PREP   = 3'd1;
  localparam logic [2:0] Q_SETTLE = 3'd2;
  localparam logic [2:0] Q_DRAIN  = 3'd3;
  localparam logic [2:0] Q_FINAL  = 3'd4;
  localparam logic [2:0] Q_COPY   = 3'd5;
  localparam logic [2:0] Q_WRITES = 3'd6;
  localparam logic [2:0] Q_REMAP  = 3'd7;

  // contexts
  logic [HOLDS-1:0][2:0]  state_q;
  logic [HOLDS-1:0][5:0]  slot_q;
  logic [HOLDS-1:0][15:0] timer_q;
  logic [HOLDS-1:0]       idle_q;
  logic [HOLDS-1:0][27:0] tag_q;

  logic [INDEX_BITS-1:0]  owner_q;
  logic                   remap_fire;
  logic [HOLDS-1:0]       released;
  logic [HOLDS-1:0]       held_abort;
  logic [HOLDS-1:0]       copy_end;

  // lowest free context, lowest waiting for the engine, lowest waiting for the remap port
  logic [INDEX_BITS-1:0]  start_index;
  logic [INDEX_BITS-1:0]  final_index;
  logic [INDEX_BITS-1:0]  remap_index;
  logic                   remap_waiting;

  always_comb begin
    start_index   = '0;
    final_index   = '0;
    remap_index   = '0;
    final_request = 1'b0;
    remap_waiting = 1'b0;
    full          = 1'b1;
    for (int c = HOLDS - 1; c >= 0; c--) begin
      if (state_q[c] == Q_IDLE) begin
        start_index = INDEX_BITS'(c);
        full        = 1'b0;
      end
      if (state_q[c] == Q_FINAL) begin
        final_index   = INDEX_BITS'(c);
        final_request = 1'b1;
      end
      if (state_q[c] == Q_REMAP) begin
        remap_index   = INDEX_BITS'(c);
        remap_waiting = 1'b1;
      end
    end
  end

  assign final_slot = slot_q[final_index];

  // counters of each held slot
  always_ff @(posedge clk) begin
    for (int c = 0; c < HOLDS; c++) begin
      idle_q[c] <= slot_idle[slot_q[c]];
    end
  end

  assign remap_fire = remap_valid && remap_ready;

  // An error can no longer arrive once a context waits for the remap port, since every write has
  // completed.
  always_comb begin
    for (int c = 0; c < HOLDS; c++) begin
      held_abort[c] = error_valid && error_slot == slot_q[c] && state_q[c] != Q_IDLE && state_q[c] != Q_REMAP;
      released[c]   = remap_fire && owner_q == INDEX_BITS'(c);
      copy_end[c]   = final_done && final_done_slot == slot_q[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= '0;
    end else begin
      for (int c = 0; c < HOLDS; c++) begin
        if (held_abort[c]) begin
          state_q[c] <= Q_IDLE;
        end else begin
          case (state_q[c])
            Q_IDLE: begin
              if (start && start_index == INDEX_BITS'(c)) begin
                state_q[c] <= Q_PREP;
              end
            end
            Q_PREP: begin
              state_q[c] <= Q_SETTLE;
            end
            Q_SETTLE: begin
              if (timer_q[c] <= 16'd1) begin
                state_q[c] <= Q_DRAIN;
              end
            end
            Q_DRAIN: begin
              if (idle_q[c]) begin
                state_q[c] <= Q_FINAL;
              end
            end
            Q_FINAL: begin
              if (final_start && final_index == INDEX_BITS'(c)) begin
                state_q[c] <= Q_COPY;
              end
            end
            Q_COPY: begin
              if (copy_end[c]) begin
                state_q[c] <= Q_WRITES;
              end
            end
            Q_WRITES: begin
              if (timer_q[c] == 0 && idle_q[c]) begin
                state_q[c] <= Q_REMAP;
              end
            end
            default: begin
              if (released[c]) begin
                state_q[c] <= Q_IDLE;
              end
            end
          endcase
        end
      end
    end
  end

  // The last line's counters show in slot_idle up to two cycles after its command, so the
  // write wait starts with a short delay before slot_idle is believed.
  always_ff @(posedge clk) begin
    for (int c = 0; c < HOLDS; c++) begin
      if (state_q[c] == Q_PREP) begin
        timer_q[c] <= cfg_settle;
      end else if (state_q[c] == Q_COPY) begin
        timer_q[c] <= 16'd3;
      end else if (timer_q[c] != 0) begin
        timer_q[c] <= timer_q[c] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < HOLDS; c++) begin
      if (state_q[c] == Q_IDLE && start && start_index == INDEX_BITS'(c)) begin
        slot_q[c] <= start_slot;
      end
      if (state_q[c] == Q_PREP) begin
        tag_q[c] <= tag_read_data;
      end
    end
  end

  // The hold starts in the cycle after the tag is loaded, so that a port already in checked
  // acceptance for another page compares with a valid tag from the first cycle. It ends in the
  // cycle after the context's remap handshake, or at once on an error.
  always_comb begin
    for (int c = 0; c < HOLDS; c++) begin
      hold_next[c] = state_q[c] != Q_IDLE && state_q[c] != Q_PREP && !released[c] && !held_abort[c];
    end
  end

  assign held_tag = tag_q;

  // remap port, one context at a time, with the frame read from the slot table
  logic fetching_q;
  logic fetch_start;

  assign fetch_start     = !remap_valid && !fetching_q && remap_waiting && remap_allow;
  assign remap_read      = fetch_start;
  assign remap_read_slot = slot_q[owner_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching_q  <= 1'b0;
      remap_valid <= 1'b0;
      remap_done  <= 1'b0;
    end else begin
      remap_done <= remap_fire;
      if (fetch_start) begin
        fetching_q <= 1'b1;
      end else if (remap_read_valid) begin
        fetching_q <= 1'b0;
      end
      if (remap_fire) begin
        remap_valid <= 1'b0;
      end else if (fetching_q && remap_read_valid) begin
        remap_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      owner_q <= remap_index;
    end
    if (fetching_q && remap_read_valid) begin
      remap_data <= {tag_q[owner_q], remap_read_frame};
    end
    if (remap_fire) begin
      remap_slot <= slot_q[owner_q];
    end
  end

endmodule
