// Slot table and scheduler
//
// The queue head goes to the lowest free slot once a walk over the slots, one a cycle, has found no
// slot in use with its tag or either of its frames. Each slot holds one page from assignment to its
// completion record, with a settle deadline that a scan checks for eight slots a cycle. The same scan
// finds slots past their round barrier, whose rows are then counted to choose between another round
// and the final copy, as well as finished slots and slots waiting for a hold. Rounds are issued one
// at a time from a FIFO of slot numbers in barrier order, the next round being prepared while the
// current one issues, and a final copy preempts a round, which later resumes from its next line.

module pme_slots #(
  parameter int SLOTS = 64
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // configuration
  input  logic                   cfg_enable,
  input  logic [15:0]            cfg_settle,
  input  logic [6:0]             cfg_threshold,
  input  logic [3:0]             cfg_round_limit,

  // descriptor queue
  input  logic                   pop_valid,
  output logic                   pop_ready,
  input  logic [27:0]            pop_tag,
  input  logic [35:0]            pop_src_frame,
  input  logic [35:0]            pop_dst_frame,

  // snoop match
  output logic                   assign_valid,
  output logic [5:0]             assign_slot,
  output logic [SLOTS-1:0]       live,
  output logic [SLOTS-1:0]       parity,
  output logic [5:0]             tag_read_slot,
  input  logic [27:0]            tag_read_data,

  // bitmap
  output logic                   clear_assign_valid,
  output logic [5:0]             clear_assign_slot,
  output logic                   clear_flip_valid,
  output logic [5:0]             clear_flip_slot,
  output logic                   clear_flip_parity,
  output logic                   read_valid,
  output logic [5:0]             read_slot,
  output logic                   read_even,
  output logic                   read_odd,
  output logic                   read_fill,
  output logic                   read_load,
  output logic [6:0]             read_floor,
  input  logic                   count_valid,
  input  logic [5:0]             count_slot,
  input  logic [6:0]             count_value,
  input  logic                   next_ready,
  output logic                   row_swap,
  input  logic                   line_valid,
  input  logic                   line_empty,
  input  logic                   line_last,
  input  logic [2:0]             line_count,
  input  logic [5:0]             line_index,
  output logic                   line_take,

  // copy engine
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [5:0]             cmd_slot,
  output logic [5:0]             cmd_line,
  output logic [35:0]            cmd_src_frame,
  output logic [35:0]            cmd_dst_frame,
  input  logic [SLOTS-1:0]       slot_idle,
  output logic [SLOTS-1:0]       slot_abort,
  input  logic                   error_valid,
  input  logic [5:0]             error_slot,
  input  logic [1:0]             error_resp,

  // quiesce
  output logic                   quiesce_start,
  output logic [5:0]             quiesce_slot,
  input  logic                   quiesce_full,
  input  logic                   final_request,
  input  logic [5:0]             final_slot,
  output logic                   final_start,
  output logic                   final_done,
  output logic [5:0]             final_done_slot,
  input  logic                   remap_done,
  input  logic [5:0]             remap_slot,
  output logic                   remap_allow,
  input  logic                   remap_read,
  input  logic [5:0]             remap_read_slot,
  output logic                   remap_read_valid,
  output logic [35:0]            remap_read_frame,

  // status and completion records
  output logic [6:0]             slots_in_use,
  output logic                   done_valid,
  input  logic                   done_ready,
  output logic                   done_aborted,
  output logic [1:0]             done_resp,
  output logic [27:0]            done_tag
);

  // Slot states. Bit 3 is set exactly in the states where the page is live.
  localparam logic [3:0] S_FREE      = 4'b0000;
  localparam logic [3:0] S_FINISHED  = 4'b0001;
  localparam logic [3:0] S_SETTLING  = 4'b1000;
  localparam logic [3:0] S_READY     = 4'b1001;
  localparam logic [3:0] S_ISSUING   = 4'b1010;
  localparam logic [3:0] S_BARRIER   = 4'b1011;
  localparam logic [3:0] S_COUNTING  = 4'b1100;
  localparam logic [3:0] S_HOLD_WAIT = 4'b1101;
  localparam logic [3:0] S_HELD      = 4'b1110;

  // scan actions
  localparam logic [1:0] A_READY  = 2'd0;
  localparam logic [1:0] A_COUNT  = 2'd1;
  localparam logic [1:0] A_RECORD = 2'd2;
  localparam logic [1:0] A_HOLD   = 2'd3;

  // next-round stage
  localparam logic [2:0] N_IDLE  = 3'd0;
  localparam logic [2:0] N_CHECK = 3'd1;
  localparam logic [2:0] N_LOAD  = 3'd2;
  localparam logic [2:0] N_WAIT  = 3'd3;
  localparam logic [2:0] N_FULL  = 3'd4;

  localparam int GROUPS = (SLOTS + 7) / 8;

  // per-slot state
  logic [SLOTS-1:0][3:0]  state_q;
  logic [SLOTS-1:0][3:0]  round_q;
  logic [SLOTS-1:0]       parity_q;
  logic [SLOTS-1:0]       aborted_q;
  logic [SLOTS-1:0][1:0]  resp_q;
  logic [SLOTS-1:0]       queued_q;
  logic [SLOTS-1:0]       expired_q;
  logic [SLOTS-1:0][16:0] deadline_q;
  logic [SLOTS-1:0][35:0] src_frame;
  logic [SLOTS-1:0][35:0] dst_frame;

  // the same, padded to 64 slots for the group scan
  logic [63:0][3:0]  state_pad;
  logic [63:0][16:0] deadline_pad;
  logic [63:0]       expired_pad;
  logic [63:0]       idle_pad;
  logic [63:0]       queued_pad;
  logic [63:0]       parity_pad;
  logic [63:0]       aborted_pad;
  logic [63:0][1:0]  resp_pad;

  always_comb begin
    state_pad    = '0;
    deadline_pad = '0;
    expired_pad  = '0;
    idle_pad     = '0;
    queued_pad   = '0;
    parity_pad   = '0;
    aborted_pad  = '0;
    resp_pad     = '0;
    for (int s = 0; s < SLOTS; s++) begin
      state_pad[s]    = state_q[s];
      deadline_pad[s] = deadline_q[s];
      expired_pad[s]  = expired_q[s];
      idle_pad[s]     = slot_idle[s];
      queued_pad[s]   = queued_q[s];
      parity_pad[s]   = parity_q[s];
      aborted_pad[s]  = aborted_q[s];
      resp_pad[s]     = resp_q[s];
    end
  end

  // time base
  // Deadlines are 17 bits, so that a 16-bit settle interval and the eight-cycle scan fit in half
  // the range. A sticky expired flag covers slots that then wait longer for their counters.
  logic [16:0] now_q;
  logic [16:0] deadline_base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    deadline_base_q <= now_q + 17'(cfg_settle) + 17'd1;
  end

  // lowest free slot, two stages
  logic [7:0]      free_any_group_q;
  logic [7:0][2:0] free_low_group_q;
  logic            free_any_q;
  logic [5:0]      free_slot_q;
  logic            assign_fire;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      free_any_group_q[g] <= 1'b0;
      free_low_group_q[g] <= '0;
      for (int i = 7; i >= 0; i--) begin
        if (state_pad[8 * g + i] == S_FREE && 8 * g + i < SLOTS) begin
          free_any_group_q[g] <= 1'b1;
          free_low_group_q[g] <= 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any_q <= 1'b0;
    end else begin
      free_any_q <= |free_any_group_q;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q <= '0;
    for (int g = 7; g >= 0; g--) begin
      if (free_any_group_q[g]) begin
        free_slot_q <= {3'(g), free_low_group_q[g]};
      end
    end
  end

  // The pick above trails the table by two cycles. The walk below restarts on each assignment and
  // takes SLOTS cycles or more, which keeps assignments far enough apart.
  logic [6:0] walk_count_q;

  assign pop_ready    = cfg_enable && free_any_q && walk_count_q == 7'(SLOTS);
  assign assign_fire  = pop_valid && pop_ready;
  assign assign_valid = assign_fire;
  assign assign_slot  = free_slot_q;

  // descriptor frames, written only on assignment
  for (genvar s = 0; s < SLOTS; s++) begin : g_frame
    logic        frame_clk;
    logic [35:0] src_q;
    logic [35:0] dst_q;

    pme_clock_gate u_gate (
      .clk       (clk),
      .enable    (assign_fire && free_slot_q == 6'(s)),
      .scan_en   (scan_en),
      .gated_clk (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      src_q <= pop_src_frame;
      dst_q <= pop_dst_frame;
    end

    assign src_frame[s] = src_q;
    assign dst_frame[s] = dst_q;
  end

  // assignment walk, one slot a cycle
  // Each step reads one slot's state and frames on the frame port below and its tag on the snoop
  // match's read port, and compares them with the head in the next cycle. SLOTS clean steps in a row
  // clear the head. A free slot becomes busy only by an assignment, which restarts the walk and drops
  // the step whose read came before it, so no slot passed earlier can turn into a conflict.
  logic        tag_port_taken;
  logic        frame_port_taken;
  logic [5:0]  walk_index_q;
  logic        walk_read_q;
  logic        walk_step_q;
  logic        walk_busy_q;
  logic [35:0] walk_src_q;
  logic [35:0] walk_dst_q;
  logic        walk_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_index_q <= '0;
      walk_read_q  <= 1'b0;
      walk_step_q  <= 1'b0;
    end else begin
      walk_read_q <= !tag_port_taken && !frame_port_taken;
      walk_step_q <= walk_read_q && !assign_fire;
      if (!tag_port_taken && !frame_port_taken) begin
        walk_index_q <= walk_index_q == 6'(SLOTS - 1) ? '0 : walk_index_q + 1'b1;
      end
    end
  end

  assign walk_conflict = walk_busy_q && (tag_read_data == pop_tag
                                         || walk_src_q == pop_src_frame || walk_src_q == pop_dst_frame
                                         || walk_dst_q == pop_src_frame || walk_dst_q == pop_dst_frame);

  always_ff @(posedge clk) begin
    if (rst || !pop_valid || assign_fire) begin
      walk_count_q <= '0;
    end else if (walk_step_q && walk_conflict) begin
      walk_count_q <= '0;
    end else if (walk_step_q && walk_count_q != 7'(SLOTS)) begin
      walk_count_q <= walk_count_q + 1'b1;
    end
  end

  // scan stage A: eight slots a cycle, deadline and candidate
  logic [2:0]      scan_group_q;
  logic [2:0]      cand_group_q;
  logic [7:0]      cand_valid_q;
  logic [7:0][1:0] cand_action_q;
  logic [7:0]      cand_parity_q;
  logic [7:0]      cand_aborted_q;
  logic [7:0][1:0] cand_resp_q;
  logic [7:0]      scan_due;
  logic [7:0]      scan_expire;
  logic [7:0]      scan_valid;
  logic [7:0][1:0] scan_action;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group_q <= '0;
    end else if (scan_group_q == 3'(GROUPS - 1)) begin
      scan_group_q <= '0;
    end else begin
      scan_group_q <= scan_group_q + 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [5:0]  s;
      logic [16:0] age;
      s              = {scan_group_q, 3'(i)};
      age            = now_q - deadline_pad[s];
      scan_due[i]    = expired_pad[s] || age < 17'h1_0000;
      scan_expire[i] = scan_due[i] && (state_pad[s] == S_SETTLING || state_pad[s] == S_BARRIER
                                       || state_pad[s] == S_FINISHED);
      scan_valid[i]  = 1'b0;
      scan_action[i] = A_READY;
      case (state_pad[s])
        S_SETTLING: begin
          scan_valid[i]  = scan_due[i];
          scan_action[i] = A_READY;
        end
        S_BARRIER: begin
          scan_valid[i]  = scan_due[i] && idle_pad[s];
          scan_action[i] = A_COUNT;
        end
        S_FINISHED: begin
          scan_valid[i]  = scan_due[i] && idle_pad[s] && !queued_pad[s];
          scan_action[i] = A_RECORD;
        end
        S_HOLD_WAIT: begin
          scan_valid[i]  = 1'b1;
          scan_action[i] = A_HOLD;
        end
        default: begin
          scan_valid[i]  = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid_q <= '0;
    end else begin
      cand_valid_q <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_group_q  <= scan_group_q;
    cand_action_q <= scan_action;
    for (int i = 0; i < 8; i++) begin
      cand_parity_q[i]  <= parity_pad[{scan_group_q, 3'(i)}];
      cand_aborted_q[i] <= aborted_pad[{scan_group_q, 3'(i)}];
      cand_resp_q[i]    <= resp_pad[{scan_group_q, 3'(i)}];
    end
  end

  // scan stage B: recheck against the table, pick one action
  logic       count_push;
  logic       engine_read;
  logic       record_busy_q;
  logic       quiesce_start_q;
  logic [7:0] act_ok;
  logic       act_valid;
  logic [2:0] act_index;
  logic [5:0] act_slot;
  logic [1:0] act_action;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [5:0] s;
      logic [3:0] expect_state;
      logic       resource;
      s = {cand_group_q, 3'(i)};
      case (cand_action_q[i])
        A_READY: begin
          expect_state = S_SETTLING;
          resource     = !count_push;
        end
        A_COUNT: begin
          expect_state = S_BARRIER;
          resource     = !engine_read;
        end
        A_RECORD: begin
          expect_state = S_FINISHED;
          resource     = !record_busy_q;
        end
        default: begin
          expect_state = S_HOLD_WAIT;
          resource     = !quiesce_full && !quiesce_start_q;
        end
      endcase
      act_ok[i] = cand_valid_q[i] && state_pad[s] == expect_state && resource
                  && !(error_valid && error_slot == s);
    end
    act_valid  = |act_ok;
    act_index  = '0;
    for (int i = 7; i >= 0; i--) begin
      if (act_ok[i]) begin
        act_index = 3'(i);
      end
    end
    act_slot   = {cand_group_q, act_index};
    act_action = cand_action_q[act_index];
  end

  // ready FIFO of slot numbers in barrier order
  logic [SLOTS-1:0][5:0] fifo_q;
  logic [5:0]            fifo_write_q;
  logic [5:0]            fifo_read_q;
  logic [6:0]            fifo_count_q;
  logic                  fifo_push;
  logic [5:0]            fifo_push_slot;
  logic                  fifo_pop;
  logic [5:0]            fifo_head;

  assign fifo_push      = count_push || (act_valid && act_action == A_READY);
  assign fifo_push_slot = count_push ? count_slot : act_slot;

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (fifo_read_q == 6'(i)) begin
        fifo_head = fifo_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (fifo_push && fifo_write_q == 6'(i)) begin
        fifo_q[i] <= fifo_push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= fifo_write_q == 6'(SLOTS - 1) ? '0 : fifo_write_q + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q == 6'(SLOTS - 1) ? '0 : fifo_read_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + 7'(fifo_push) - 7'(fifo_pop);
    end
  end

  // dirty count decision
  logic [3:0] count_state;
  logic [3:0] count_round;
  logic       count_apply;
  logic       count_final;

  always_comb begin
    count_state = '0;
    count_round = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (count_slot == 6'(s)) begin
        count_state = state_q[s];
        count_round = round_q[s];
      end
    end
    count_apply = count_valid && count_state == S_COUNTING;
    count_final = count_value < cfg_threshold || count_round >= cfg_round_limit;
    count_push  = count_apply && !count_final;
  end

  // resume entries of rounds set aside for a final copy
  logic [1:0]      resume_valid_q;
  logic [1:0][5:0] resume_slot_q;
  logic [1:0][6:0] resume_floor_q;
  logic            resume_free;
  logic            resume_push;
  logic [5:0]      resume_push_slot;
  logic [6:0]      resume_push_floor;
  logic            resume_pop;
  logic            resume_pop_index;

  assign resume_free      = !(&resume_valid_q);
  assign resume_pop_index = resume_valid_q[1];

  // next-round stage
  logic [2:0] next_state_q;
  logic [5:0] next_slot_q;
  logic       next_final_q;
  logic [6:0] next_floor_q;
  logic [3:0] next_expect_q;
  logic       next_round0_q;
  logic       next_parity_q;
  logic       next_abort_q;
  logic [3:0] next_slot_state;
  logic [3:0] next_slot_round;
  logic       next_slot_parity;
  logic       next_take;
  logic       next_cancel;

  // current round
  logic       cur_active_q;
  logic [5:0] cur_slot_q;
  logic       cur_final_q;
  logic       cur_parity_q;
  logic [6:0] cur_floor_q;
  logic       cur_abort_q;
  logic       cmd_fire;
  logic       cur_complete;
  logic       cur_end;
  logic       cur_preempt;
  logic       flip;
  logic [1:0] quiet_q;
  logic       switch_ok;

  always_comb begin
    next_slot_state  = '0;
    next_slot_round  = '0;
    next_slot_parity = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (next_slot_q == 6'(s)) begin
        next_slot_state  = state_q[s];
        next_slot_round  = round_q[s];
        next_slot_parity = parity_q[s];
      end
    end
  end

  assign engine_read = next_state_q == N_LOAD;
  assign next_take   = next_state_q == N_CHECK && next_slot_state == next_expect_q && next_expect_q == S_READY
                       && !next_abort_q;
  assign final_start = next_state_q == N_IDLE && final_request;
  assign fifo_pop    = next_state_q == N_IDLE && !final_request && resume_valid_q == '0 && fifo_count_q != 0;
  assign resume_pop  = next_state_q == N_IDLE && !final_request && resume_valid_q != '0;

  assign cmd_valid    = cur_active_q && line_valid && !cur_abort_q && !(error_valid && error_slot == cur_slot_q);
  assign cmd_fire     = cmd_valid && cmd_ready;
  assign line_take    = cmd_fire;
  assign cur_complete = cur_active_q && !cur_abort_q && ((cmd_fire && line_last) || line_empty);
  assign cur_end      = cur_complete || (cur_active_q && cur_abort_q);
  assign flip         = cur_complete && !cur_final_q;
  assign final_done   = cur_complete && cur_final_q;
  assign cur_preempt  = cur_active_q && !cur_abort_q && !cur_final_q && !cur_complete && !cmd_fire
                        && next_state_q == N_FULL && next_final_q && !next_abort_q && resume_free
                        && switch_ok && line_count >= 3'd3;
  assign row_swap     = next_state_q == N_FULL && !next_abort_q && (!cur_active_q || cur_end || cur_preempt);
  assign next_cancel  = next_state_q == N_FULL && !next_abort_q && !row_swap && !next_final_q && final_request
                        && resume_free && switch_ok && line_count == 3'd4;

  // A final copy takes over a round, or a prepared round is set aside for one, only where this costs no
  // issue cycle: in the cycle after a command, whose new row reaches the scanner in time for the next
  // command, or once the engine has stalled. The line count then still holds the line just taken, or in
  // a stall the line about to be taken. The round taken over must have two lines to go, since a resume
  // of one line ends before the round after it is prepared, and the round issuing must have three to go
  // when a prepared one is set aside, so that it lasts while the final copy is prepared.
  assign switch_ok = quiet_q == 2'd0 || (quiet_q == 2'd3 && line_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_q <= 2'd3;
    end else begin
      if (cmd_fire) begin
        quiet_q <= '0;
      end else if (quiet_q != 2'd3) begin
        quiet_q <= quiet_q + 1'b1;
      end
    end
  end

  assign resume_push       = cur_preempt || next_cancel;
  assign resume_push_slot  = cur_preempt ? cur_slot_q : next_slot_q;
  assign resume_push_floor = cur_preempt ? cur_floor_q : next_floor_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_state_q <= N_IDLE;
    end else begin
      case (next_state_q)
        N_IDLE: begin
          if (final_start || resume_pop || fifo_pop) begin
            next_state_q <= N_CHECK;
          end
        end
        N_CHECK: begin
          if (next_slot_state == next_expect_q && !next_abort_q) begin
            next_state_q <= N_LOAD;
          end else begin
            next_state_q <= N_IDLE;
          end
        end
        N_LOAD: begin
          next_state_q <= N_WAIT;
        end
        N_WAIT: begin
          if (next_ready) begin
            next_state_q <= N_FULL;
          end
        end
        default: begin
          if (row_swap || next_cancel || next_abort_q) begin
            next_state_q <= N_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (next_state_q == N_IDLE) begin
      if (final_start) begin
        next_slot_q   <= final_slot;
        next_final_q  <= 1'b1;
        next_floor_q  <= '0;
        next_expect_q <= S_HELD;
      end else if (resume_pop) begin
        next_slot_q   <= resume_slot_q[resume_pop_index];
        next_final_q  <= 1'b0;
        next_floor_q  <= resume_floor_q[resume_pop_index];
        next_expect_q <= S_ISSUING;
      end else begin
        next_slot_q   <= fifo_head;
        next_final_q  <= 1'b0;
        next_floor_q  <= '0;
        next_expect_q <= S_READY;
      end
    end
    if (next_state_q == N_CHECK) begin
      next_round0_q <= next_slot_round == 0;
      next_parity_q <= next_slot_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || next_state_q == N_IDLE) begin
      next_abort_q <= 1'b0;
    end else if (error_valid && error_slot == next_slot_q) begin
      next_abort_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_valid_q <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (resume_pop && resume_pop_index == i[0]) begin
          resume_valid_q[i] <= 1'b0;
        end else if (resume_valid_q[i] && error_valid && error_slot == resume_slot_q[i]) begin
          resume_valid_q[i] <= 1'b0;
        end
      end
      if (resume_push) begin
        resume_valid_q[resume_valid_q[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resume_push) begin
      resume_slot_q[resume_valid_q[0]]  <= resume_push_slot;
      resume_floor_q[resume_valid_q[0]] <= resume_push_floor;
    end
  end

  // current round
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active_q <= 1'b0;
    end else if (row_swap) begin
      cur_active_q <= 1'b1;
    end else if (cur_end) begin
      cur_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_swap) begin
      cur_slot_q   <= next_slot_q;
      cur_final_q  <= next_final_q;
      cur_parity_q <= next_parity_q;
      cur_floor_q  <= next_floor_q;
    end else if (cmd_fire) begin
      cur_floor_q  <= 7'(line_index) + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_abort_q <= 1'b0;
    end else if (row_swap) begin
      cur_abort_q <= error_valid && error_slot == next_slot_q;
    end else if (error_valid && error_slot == cur_slot_q) begin
      cur_abort_q <= 1'b1;
    end
  end

  // frame port
  // The frames of a round are read once, in the cycle after its row swap, and held for the copy
  // engine, which takes them with each line command. A remap's destination frame is read on request
  // in a cycle without a row swap and returned two cycles later. The walk has the port otherwise.
  logic [5:0]  frame_read_slot;
  logic        frame_load_q;
  logic        remap_pending_q;
  logic        remap_serve;
  logic [1:0]  remap_served_q;
  logic [35:0] frame_src;
  logic [35:0] frame_dst;

  assign remap_serve      = remap_pending_q && !row_swap;
  assign frame_port_taken = row_swap || remap_serve;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_load_q    <= 1'b0;
      remap_pending_q <= 1'b0;
      remap_served_q  <= '0;
    end else begin
      frame_load_q    <= row_swap;
      remap_pending_q <= remap_read || (remap_pending_q && !remap_serve);
      remap_served_q  <= {remap_served_q[0], remap_serve};
    end
  end

  always_ff @(posedge clk) begin
    if (row_swap) begin
      frame_read_slot <= next_slot_q;
    end else if (remap_serve) begin
      frame_read_slot <= remap_read_slot;
    end else begin
      frame_read_slot <= walk_index_q;
    end
  end

  assign frame_src = src_frame[frame_read_slot];
  assign frame_dst = dst_frame[frame_read_slot];

  always_ff @(posedge clk) begin
    if (frame_load_q) begin
      cmd_src_frame <= frame_src;
      cmd_dst_frame <= frame_dst;
    end
  end

  always_ff @(posedge clk) begin
    walk_busy_q <= state_q[frame_read_slot] != S_FREE;
    walk_src_q  <= frame_src;
    walk_dst_q  <= frame_dst;
  end

  assign remap_read_valid = remap_served_q[1];
  assign remap_read_frame = walk_dst_q;

  assign cmd_slot        = cur_slot_q;
  assign cmd_line        = line_index;
  assign final_done_slot = cur_slot_q;

  // bitmap row reads: the next round's rows first, then counts
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= engine_read || (act_valid && act_action == A_COUNT);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      read_slot  <= next_slot_q;
      read_even  <= next_final_q || next_parity_q;
      read_odd   <= next_final_q || !next_parity_q;
      read_fill  <= !next_final_q && next_round0_q;
      read_load  <= 1'b1;
      read_floor <= next_floor_q;
    end else begin
      read_slot  <= act_slot;
      read_even  <= cand_parity_q[act_index];
      read_odd   <= !cand_parity_q[act_index];
      read_fill  <= 1'b0;
      read_load  <= 1'b0;
      read_floor <= '0;
    end
  end

  // fresh flag clears
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_assign_valid <= 1'b0;
      clear_flip_valid   <= 1'b0;
    end else begin
      clear_assign_valid <= assign_fire;
      clear_flip_valid   <= flip;
    end
  end

  always_ff @(posedge clk) begin
    clear_assign_slot <= free_slot_q;
    clear_flip_slot   <= cur_slot_q;
    clear_flip_parity <= !cur_parity_q;
  end

  // hold start and completion records
  logic       record_fire;
  logic [1:0] record_stage_q;
  logic [5:0] record_slot_q;

  assign record_fire    = done_valid && done_ready;
  assign tag_port_taken = act_valid && (act_action == A_RECORD || act_action == A_HOLD);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiesce_start_q <= 1'b0;
      record_busy_q   <= 1'b0;
      record_stage_q  <= '0;
      done_valid      <= 1'b0;
    end else begin
      quiesce_start_q <= act_valid && act_action == A_HOLD;
      record_stage_q  <= {record_stage_q[0], act_valid && act_action == A_RECORD};
      if (act_valid && act_action == A_RECORD) begin
        record_busy_q <= 1'b1;
      end else if (record_fire) begin
        record_busy_q <= 1'b0;
      end
      if (record_stage_q[1]) begin
        done_valid <= 1'b1;
      end else if (record_fire) begin
        done_valid <= 1'b0;
      end
    end
  end

  // The tag port serves the walk in every cycle that a hold or a record does not take it.
  always_ff @(posedge clk) begin
    if (tag_port_taken) begin
      tag_read_slot <= act_slot;
    end else begin
      tag_read_slot <= walk_index_q;
    end
    if (act_valid && act_action == A_HOLD) begin
      quiesce_slot <= act_slot;
    end
    if (act_valid && act_action == A_RECORD) begin
      record_slot_q <= act_slot;
      done_aborted  <= cand_aborted_q[act_index];
      done_resp     <= cand_resp_q[act_index];
    end
    if (record_stage_q[1]) begin
      done_tag <= tag_read_data;
    end
  end

  assign quiesce_start = quiesce_start_q;

  // remapped pages whose records are not yet taken
  // Records of remapped pages leave in remap order, so the next remap is offered only once the scan
  // has taken the record of the one before. While the completion FIFO is full the remaps go on
  // regardless, so that no hold waits for software to read COMPLETE.
  logic [6:0] remapped_q;
  logic       remapped_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      remapped_taken_q <= 1'b0;
      remapped_q       <= '0;
    end else begin
      remapped_taken_q <= act_valid && act_action == A_RECORD && !cand_aborted_q[act_index];
      remapped_q       <= remapped_q + 7'(remap_done) - 7'(remapped_taken_q);
    end
  end

  assign remap_allow = (remapped_q == 0 && !remap_done) || !done_ready;

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q   <= '0;
      aborted_q <= '0;
      resp_q    <= '0;
      round_q   <= '0;
      parity_q  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (error_valid && error_slot == 6'(s) && state_q[s][3]) begin
          state_q[s]   <= S_FINISHED;
          aborted_q[s] <= 1'b1;
          resp_q[s]    <= error_resp;
        end else begin
          if (assign_fire && free_slot_q == 6'(s)) begin
            state_q[s]   <= S_SETTLING;
            aborted_q[s] <= 1'b0;
            resp_q[s]    <= '0;
            round_q[s]   <= '0;
            parity_q[s]  <= 1'b0;
          end
          if (act_valid && act_slot == 6'(s)) begin
            case (act_action)
              A_READY: state_q[s] <= S_READY;
              A_COUNT: state_q[s] <= S_COUNTING;
              A_HOLD:  state_q[s] <= S_HELD;
              default: ;
            endcase
          end
          if (next_take && next_slot_q == 6'(s)) begin
            state_q[s] <= S_ISSUING;
          end
          if (flip && cur_slot_q == 6'(s)) begin
            state_q[s]  <= S_BARRIER;
            parity_q[s] <= !parity_q[s];
          end
          if (count_apply && count_slot == 6'(s)) begin
            if (count_final) begin
              state_q[s] <= S_HOLD_WAIT;
            end else begin
              state_q[s] <= S_READY;
              round_q[s] <= round_q[s] + 1'b1;
            end
          end
          if (remap_done && remap_slot == 6'(s) && state_q[s] == S_HELD) begin
            state_q[s] <= S_FINISHED;
          end
          if (record_fire && record_slot_q == 6'(s)) begin
            state_q[s] <= S_FREE;
          end
        end
      end
    end
  end

  // settle deadlines
  // An aborted slot also waits one settle interval before its counters are trusted, because a
  // line issued in the cycles before the error shows in slot_idle only two cycles later.
  logic [SLOTS-1:0] deadline_start;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      deadline_start[s] = (assign_fire && free_slot_q == 6'(s)) || (flip && cur_slot_q == 6'(s))
                          || (error_valid && error_slot == 6'(s) && state_q[s][3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (deadline_start[s]) begin
        deadline_q[s] <= deadline_base_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expired_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (deadline_start[s]) begin
          expired_q[s] <= 1'b0;
        end else if (scan_group_q == 3'(s / 8) && scan_expire[s % 8]) begin
          expired_q[s] <= 1'b1;
        end
      end
    end
  end

  // membership of the ready FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      queued_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fifo_push && fifo_push_slot == 6'(s)) begin
          queued_q[s] <= 1'b1;
        end else if (fifo_pop && fifo_head == 6'(s)) begin
          queued_q[s] <= 1'b0;
        end
      end
    end
  end

  // slots in use
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_in_use <= '0;
    end else begin
      slots_in_use <= slots_in_use + 7'(assign_fire) - 7'(record_fire);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_status
    assign live[s]       = state_q[s][3];
    assign parity[s]     = parity_q[s];
    assign slot_abort[s] = aborted_q[s];
  end

endmodule
