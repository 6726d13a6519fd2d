// Quiesce and remap of one page at a time
//
// A page that has left pre-copy is held at the snoop ports, and after the settle interval and
// once its counters are zero its final copy is requested from the scheduler. When every line of
// that copy has had its write response, the remap is offered from flops, and the hold ends in the
// cycle after the remap handshake. An error on the page releases the hold at once, with no remap.

module pme_quiesce #(
  parameter int SLOTS = 64
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [15:0]        cfg_settle,

  // start from the slot table
  input  logic               start,
  input  logic [5:0]         start_slot,
  output logic               busy,
  input  logic [27:0]        tag_read_data,

  // hold at the snoop ports
  output logic               hold_next,
  output logic [27:0]        held_tag,

  // copy engine
  input  logic [SLOTS-1:0]   slot_idle,
  input  logic               error_valid,
  input  logic [5:0]         error_slot,

  // final copy
  output logic               final_request,
  output logic [5:0]         final_slot,
  input  logic               final_start,
  input  logic               final_done,
  input  logic [35:0]        final_dst_frame,

  // remap update
  output logic               remap_valid,
  input  logic               remap_ready,
  output logic [63:0]        remap_data,
  output logic               remap_done,
  output logic [5:0]         remap_slot
);

  localparam logic [2:0] Q_IDLE   = 3'd0;
  localparam logic [2:0] Q_PREP   = 3'd1;
  localparam logic [2:0] Q_SETTLE = 3'd2;
  localparam logic [2:0] Q_DRAIN  = 3'd3;
  localparam logic [2:0] Q_FINAL  = 3'd4;
  localparam logic [2:0] Q_COPY   = 3'd5;
  localparam logic [2:0] Q_WRITES = 3'd6;
  localparam logic [2:0] Q_REMAP  = 3'd7;

  logic [2:0]  state_q;
  logic [5:0]  slot_q;
  logic [15:0] timer_q;
  logic        hold_q;
  logic        idle_q;
  logic [27:0] tag_q;
  logic [35:0] frame_q;
  logic        held_abort;
  logic        remap_fire;

  // counters of the held slot
  always_ff @(posedge clk) begin
    idle_q <= 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_q == 6'(s)) begin
        idle_q <= slot_idle[s];
      end
    end
  end

  // An error can no longer arrive once the remap is offered, since every write has completed.
  assign held_abort = error_valid && error_slot == slot_q && state_q != Q_IDLE && state_q != Q_REMAP;
  assign remap_fire = remap_valid && remap_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= Q_IDLE;
      remap_valid <= 1'b0;
      remap_done  <= 1'b0;
    end else begin
      remap_done <= 1'b0;
      if (held_abort) begin
        state_q <= Q_IDLE;
      end else begin
        case (state_q)
          Q_IDLE: begin
            if (start) begin
              state_q <= Q_PREP;
            end
          end
          Q_PREP: begin
            state_q <= Q_SETTLE;
          end
          Q_SETTLE: begin
            if (timer_q <= 16'd1) begin
              state_q <= Q_DRAIN;
            end
          end
          Q_DRAIN: begin
            if (idle_q) begin
              state_q <= Q_FINAL;
            end
          end
          Q_FINAL: begin
            if (final_start) begin
              state_q <= Q_COPY;
            end
          end
          Q_COPY: begin
            if (final_done) begin
              state_q <= Q_WRITES;
            end
          end
          Q_WRITES: begin
            if (timer_q == 0 && idle_q) begin
              state_q     <= Q_REMAP;
              remap_valid <= 1'b1;
            end
          end
          default: begin
            if (remap_fire) begin
              state_q     <= Q_IDLE;
              remap_valid <= 1'b0;
              remap_done  <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // The last line's counters show in slot_idle up to two cycles after its command, so the
  // write wait starts with a short delay before slot_idle is believed.
  always_ff @(posedge clk) begin
    if (state_q == Q_PREP) begin
      timer_q <= cfg_settle;
    end else if (state_q == Q_COPY) begin
      timer_q <= 16'd3;
    end else if (timer_q != 0) begin
      timer_q <= timer_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == Q_IDLE && start) begin
      slot_q <= start_slot;
    end
    if (state_q == Q_PREP) begin
      tag_q <= tag_read_data;
    end
    if (state_q == Q_COPY && final_done) begin
      frame_q <= final_dst_frame;
    end
  end

  // hold, released in the cycle after the remap handshake or at once on an error
  assign hold_next = (state_q == Q_PREP || hold_q) && !remap_fire && !held_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold_next;
    end
  end

  assign busy          = state_q != Q_IDLE;
  assign held_tag      = tag_q;
  assign final_request = state_q == Q_FINAL;
  assign final_slot    = slot_q;
  assign remap_data    = {tag_q, frame_q};
  assign remap_slot    = slot_q;

endmodule
