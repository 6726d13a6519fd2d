// Descriptor queue of 128 page descriptors in one single-port macro.
// A descriptor is two 64-bit words in rows 2n and 2n+1. A push is staged in
// registers and written in the next two cycles, since writes have priority at
// the macro port, so pushes must come at least three cycles apart (the register
// file sends at most one per AXI4-Lite transfer). The head descriptor is read
// ahead into registers, so the pop side sees flops only, and they do not change
// until the head is popped.

module pme_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // push from the register file
  input  logic        push_valid,
  input  logic [27:0] push_tag,
  input  logic [35:0] push_src_frame,
  input  logic [35:0] push_dst_frame,
  output logic        full,
  output logic [7:0]  count,

  // pop to the slot table
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [27:0] pop_tag,
  output logic [35:0] pop_src_frame,
  output logic [35:0] pop_dst_frame
);

  localparam int DEPTH = 128;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WORD1,
    FETCH_CAPTURE
  } fetch_state_t;

  logic [63:0]  stage_word0_q;
  logic [63:0]  stage_word1_q;
  logic [1:0]   stage_pending_q;
  logic [6:0]   write_index_q;
  logic [6:0]   read_index_q;
  logic [7:0]   count_q;
  logic         full_q;
  logic [7:0]   stored_q;
  fetch_state_t fetch_state_q;
  logic         capture_word0_q;
  logic         head_valid_q;
  logic [27:0]  head_tag_q;
  logic [35:0]  head_src_frame_q;
  logic [35:0]  head_dst_frame_q;

  logic         push;
  logic         pop;
  logic         write_word0;
  logic         write_word1;
  logic         read_word0;
  logic         read_word1;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;
  logic [7:0]   count_next;

  assign push = push_valid & ~full_q;
  assign pop  = head_valid_q & pop_ready;

  // macro port, staged writes first
  assign write_word0 = stage_pending_q[0];
  assign write_word1 = ~stage_pending_q[0] & stage_pending_q[1];
  assign read_word0  = (stage_pending_q == 2'b00) & (fetch_state_q == FETCH_IDLE) & ~head_valid_q & (stored_q != 8'd0);
  assign read_word1  = (stage_pending_q == 2'b00) & (fetch_state_q == FETCH_WORD1);

  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = {read_index_q, 1'b0};
    ram_wdata = stage_word0_q;
    if (write_word0) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = {write_index_q, 1'b0};
    end else if (write_word1) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = {write_index_q, 1'b1};
      ram_wdata = stage_word1_q;
    end else if (read_word0) begin
      ram_ce = 1'b1;
    end else if (read_word1) begin
      ram_ce   = 1'b1;
      ram_addr = {read_index_q, 1'b1};
    end
  end

  pme_queue_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // push staging
  always_ff @(posedge clk) begin
    if (push) begin
      stage_word0_q <= {push_src_frame, push_tag};
      stage_word1_q <= {28'd0, push_dst_frame};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pending_q <= 2'b00;
      write_index_q   <= '0;
    end else begin
      if (push) begin
        stage_pending_q <= 2'b11;
      end else if (write_word0) begin
        stage_pending_q[0] <= 1'b0;
      end else if (write_word1) begin
        stage_pending_q[1] <= 1'b0;
      end
      if (write_word1) begin
        write_index_q <= write_index_q + 7'd1;
      end
    end
  end

  // occupancy, counting staged descriptors so that full is exact
  always_comb begin
    count_next = count_q;
    if (push & ~pop) begin
      count_next = count_q + 8'd1;
    end else if (pop & ~push) begin
      count_next = count_q - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      full_q  <= 1'b0;
    end else begin
      count_q <= count_next;
      full_q  <= count_next == 8'(DEPTH);
    end
  end

  // descriptors written in the macro and not yet read ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_q <= '0;
    end else if (write_word1 & ~read_word0) begin
      stored_q <= stored_q + 8'd1;
    end else if (read_word0 & ~write_word1) begin
      stored_q <= stored_q - 8'd1;
    end
  end

  // read ahead of the head
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state_q   <= FETCH_IDLE;
      capture_word0_q <= 1'b0;
      read_index_q    <= '0;
      head_valid_q    <= 1'b0;
    end else begin
      capture_word0_q <= read_word0;
      case (fetch_state_q)
        FETCH_IDLE: begin
          if (read_word0) begin
            fetch_state_q <= FETCH_WORD1;
          end
        end
        FETCH_WORD1: begin
          if (read_word1) begin
            fetch_state_q <= FETCH_CAPTURE;
            read_index_q  <= read_index_q + 7'd1;
          end
        end
        default: begin
          fetch_state_q <= FETCH_IDLE;
        end
      endcase
      if (fetch_state_q == FETCH_CAPTURE) begin
        head_valid_q <= 1'b1;
      end else if (pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // The macro output is captured straight into the head registers in the
  // cycle after each read, before a later access can change it.
  always_ff @(posedge clk) begin
    if (capture_word0_q) begin
      head_tag_q       <= ram_rdata[27:0];
      head_src_frame_q <= ram_rdata[63:28];
    end
    if (fetch_state_q == FETCH_CAPTURE) begin
      head_dst_frame_q <= ram_rdata[35:0];
    end
  end

  assign full          = full_q;
  assign count         = count_q;
  assign pop_valid     = head_valid_q;
  assign pop_tag       = head_tag_q;
  assign pop_src_frame = head_src_frame_q;
  assign pop_dst_frame = head_dst_frame_q;

endmodule
