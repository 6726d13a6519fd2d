// Round-robin pick of one set bit out of 256, in two register stages
//
// Stage one finds the first request in each group of sixteen, and in the group of the last pick
// the first request above it. Stage two chooses between the groups, starting after the last pick,
// so every request is served within 256 picks. A pick is valid from the third cycle after a take,
// once the taken bit has cleared and both stages have seen the new request vector.

module pme_copy_pick (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] request,
  input  logic         take,
  output logic         valid,
  output logic [7:0]   index
);

  logic [7:0]        last_q;
  logic [3:0]        last_group;
  logic [3:0]        last_bit;

  logic [15:0]       group_any;
  logic [15:0][3:0]  group_first;
  logic [15:0]       upper;
  logic              upper_any;
  logic [3:0]        upper_first;

  logic [15:0]       group_any_q;
  logic [15:0][3:0]  group_first_q;
  logic              upper_any_q;
  logic [3:0]        upper_first_q;
  logic              fresh_q;

  logic              next_found;
  logic [3:0]        next_group;
  logic              wrap_found;
  logic [3:0]        wrap_group;
  logic [7:0]        pick;

  logic              valid_q;
  logic [7:0]        index_q;

  assign last_group = last_q[7:4];
  assign last_bit   = last_q[3:0];

  // first request of each group
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |request[16*g +: 16];
      group_first[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (request[16*g + b]) begin
          group_first[g] = 4'(b);
        end
      end
    end
  end

  // first request above the last pick, within its group
  always_comb begin
    upper = request[16*last_group +: 16];
    for (int b = 0; b < 16; b++) begin
      if (b <= int'(last_bit)) begin
        upper[b] = 1'b0;
      end
    end
    upper_any   = |upper;
    upper_first = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (upper[b]) begin
        upper_first = 4'(b);
      end
    end
  end

  // stage one
  always_ff @(posedge clk) begin
    group_any_q   <= group_any;
    group_first_q <= group_first;
    upper_any_q   <= upper_any;
    upper_first_q <= upper_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= ~take;
    end
  end

  // choice between groups
  always_comb begin
    next_found = 1'b0;
    next_group = 4'd0;
    wrap_found = 1'b0;
    wrap_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any_q[g]) begin
        wrap_found = 1'b1;
        wrap_group = 4'(g);
        if (g > int'(last_group)) begin
          next_found = 1'b1;
          next_group = 4'(g);
        end
      end
    end

    if (upper_any_q) begin
      pick = {last_group, upper_first_q};
    end else if (next_found) begin
      pick = {next_group, group_first_q[next_group]};
    end else begin
      pick = {wrap_group, group_first_q[wrap_group]};
    end
  end

  // stage two
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fresh_q & wrap_found & ~take;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= pick;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 8'hff;
    end else if (take) begin
      last_q <= index_q;
    end
  end

  assign valid = valid_q;
  assign index = index_q;

endmodule
