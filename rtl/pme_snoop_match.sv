// Snoop match: page tags of the slots against both host write-request ports
//
// An accepted request is registered (cycle 0), compared against every live tag (cycle 1) and
// encoded into slot, line and round parity (cycle 2), and the bitmap writes it in cycle 3. While any
// page is held, ready comes from a flop that rises only after the request at the pins has been
// compared with every held tag, so a write to a held page is refused before it is accepted.

module pme_snoop_match #(
  parameter int SLOTS = 64,
  parameter int HOLDS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // host write-request channels
  input  logic [1:0]             snoop_valid,
  output logic [1:0]             snoop_ready,
  input  logic [1:0][63:0]       snoop_req,

  // slot table
  input  logic                   assign_valid,
  input  logic [5:0]             assign_slot,
  input  logic [27:0]            assign_tag,
  input  logic [SLOTS-1:0]       live,
  input  logic [SLOTS-1:0]       parity,
  input  logic [5:0]             tag_read_slot,
  output logic [27:0]            tag_read_data,

  // holds
  input  logic [HOLDS-1:0]       hold_next,
  input  logic [HOLDS-1:0][27:0] held_tag,

  // marks to the bitmap
  output logic [1:0]             mark_valid,
  output logic [1:0][5:0]        mark_slot,
  output logic [1:0][5:0]        mark_line,
  output logic [1:0]             mark_parity
);

  // page tags, written only on assignment
  logic [SLOTS-1:0][27:0] tags;

  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    logic        tag_clk;
    logic [27:0] tag_q;

    pme_clock_gate u_gate (
      .clk       (clk),
      .enable    (assign_valid && assign_slot == 6'(s)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= assign_tag;
    end

    assign tags[s] = tag_q;
  end

  // tag read for the holds, the completion records and the assignment check
  logic [27:0] tag_read_next;

  always_comb begin
    tag_read_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (tag_read_slot == 6'(s)) begin
        tag_read_next = tags[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_read_data <= tag_read_next;
  end

  // ready, with checked acceptance while any page is held
  logic [1:0] held_hit;
  logic [1:0] ready_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      held_hit[p] = 1'b0;
      for (int h = 0; h < HOLDS; h++) begin
        held_hit[p] = held_hit[p] || (hold_next[h] && snoop_req[p][39:12] == held_tag[h]);
      end
      if (|hold_next) begin
        ready_next[p] = snoop_valid[p] && !snoop_ready[p] && !held_hit[p];
      end else begin
        ready_next[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_ready <= '0;
    end else begin
      snoop_ready <= ready_next;
    end
  end

  // cycle 0: port registers
  logic [1:0]       port_valid_q;
  logic [1:0][27:0] port_tag_q;
  logic [1:0][5:0]  port_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= '0;
    end else begin
      port_valid_q <= snoop_valid & snoop_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      port_tag_q[p]  <= snoop_req[p][39:12];
      port_line_q[p] <= snoop_req[p][11:6];
    end
  end

  // cycle 1: compare against every live tag
  logic [1:0][SLOTS-1:0] hit_q;
  logic [1:0][5:0]       hit_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          hit_q[p][s] <= port_valid_q[p] && live[s] && port_tag_q[p] == tags[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_line_q <= port_line_q;
  end

  // cycle 2: encode slot and parity
  // No descriptor is assigned while another slot that is not free has its tag, so a page sits in one
  // slot only, the hit vector is one-hot and an OR of the slot numbers encodes it without a priority
  // chain.
  logic [1:0][5:0] encode_slot;
  logic [1:0]      encode_parity;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      encode_slot[p]   = '0;
      encode_parity[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (hit_q[p][s]) begin
          encode_slot[p]   = encode_slot[p] | 6'(s);
          encode_parity[p] = encode_parity[p] | parity[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        mark_valid[p] <= |hit_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_slot   <= encode_slot;
    mark_line   <= hit_line_q;
    mark_parity <= encode_parity;
  end

endmodule
