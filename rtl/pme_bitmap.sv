// Dirty bitmap control and line scanner
//
// Four macros hold one row per slot for each snoop port and round parity. The first mark of a round
// to a row is written with a full mask and sets the row's fresh flag, and a row whose flag is clear
// reads as zero, so rows never need a clear. Row reads OR both ports and either count the dirty
// lines or prepare the next round's row, which is swapped into a two-stage find-first-set scanner
// when the current round ends, so that rounds follow each other without a gap.

module pme_bitmap #(
  parameter int SLOTS = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // marks from the snoop match
  input  logic [1:0]         mark_valid,
  input  logic [1:0][5:0]    mark_slot,
  input  logic [1:0][5:0]    mark_line,
  input  logic [1:0]         mark_parity,

  // fresh flag clears from the slot table
  input  logic               clear_assign_valid,
  input  logic [5:0]         clear_assign_slot,
  input  logic               clear_flip_valid,
  input  logic [5:0]         clear_flip_slot,
  input  logic               clear_flip_parity,

  // row reads
  input  logic               read_valid,
  input  logic [5:0]         read_slot,
  input  logic               read_even,
  input  logic               read_odd,
  input  logic               read_fill,
  input  logic               read_load,
  input  logic [6:0]         read_floor,

  // dirty count
  output logic               count_valid,
  output logic [5:0]         count_slot,
  output logic [6:0]         count_value,

  // rows of the current and the next round
  output logic               next_ready,
  input  logic               row_swap,
  output logic               line_valid,
  output logic               line_empty,
  output logic               line_last,
  output logic [2:0]         line_count,
  output logic [5:0]         line_index,
  input  logic               line_take
);

  // fresh flags, [port][parity][slot]
  logic [1:0][1:0][SLOTS-1:0] fresh_q;

  // macro ports, [port][parity]
  logic [1:0][1:0]       ram_wen;
  logic [1:0][63:0]      ram_wdata;
  logic [1:0][63:0]      ram_wmask;
  logic [1:0][1:0]       ram_ren;
  logic [1:0][1:0][63:0] ram_rdata;

  // cycle 3 of the mark pipeline: write the macros
  logic [1:0] mark_fresh;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      mark_fresh[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (mark_slot[p] == 6'(s)) begin
          mark_fresh[p] = fresh_q[p][mark_parity[p]][s];
        end
      end
      ram_wdata[p]  = 64'b1 << mark_line[p];
      ram_wmask[p]  = mark_fresh[p] ? ram_wdata[p] : '1;
      ram_wen[p][0] = mark_valid[p] && !mark_parity[p];
      ram_wen[p][1] = mark_valid[p] && mark_parity[p];
    end
  end

  // fresh flag update
  // A set and a clear of one flag never meet: a clear follows the slot's parity flip or assignment
  // by one cycle, and marks of the new parity reach this stage two cycles after the flip at the
  // earliest. The set wins anyway, since a spare dirty line is harmless and a lost one is not.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 2; r++) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (mark_valid[p] && mark_parity[p] == r[0] && mark_slot[p] == 6'(s)) begin
              fresh_q[p][r][s] <= 1'b1;
            end else if (clear_assign_valid && clear_assign_slot == 6'(s)) begin
              fresh_q[p][r][s] <= 1'b0;
            end else if (clear_flip_valid && clear_flip_slot == 6'(s) && clear_flip_parity == r[0]) begin
              fresh_q[p][r][s] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // macros
  for (genvar p = 0; p < 2; p++) begin : g_ram_enable
    assign ram_ren[p][0] = read_valid && read_even && !read_fill;
    assign ram_ren[p][1] = read_valid && read_odd && !read_fill;
  end

  pme_bitmap_ram u_port0_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ram_ren[0][0]),
    .raddr   (read_slot),
    .rdata   (ram_rdata[0][0]),
    .wen     (ram_wen[0][0]),
    .waddr   (mark_slot[0]),
    .wdata   (ram_wdata[0]),
    .wmask   (ram_wmask[0])
  );

  pme_bitmap_ram u_port0_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ram_ren[0][1]),
    .raddr   (read_slot),
    .rdata   (ram_rdata[0][1]),
    .wen     (ram_wen[0][1]),
    .waddr   (mark_slot[0]),
    .wdata   (ram_wdata[0]),
    .wmask   (ram_wmask[0])
  );

  pme_bitmap_ram u_port1_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ram_ren[1][0]),
    .raddr   (read_slot),
    .rdata   (ram_rdata[1][0]),
    .wen     (ram_wen[1][0]),
    .waddr   (mark_slot[1]),
    .wdata   (ram_wdata[1]),
    .wmask   (ram_wmask[1])
  );

  pme_bitmap_ram u_port1_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ram_ren[1][1]),
    .raddr   (read_slot),
    .rdata   (ram_rdata[1][1]),
    .wen     (ram_wen[1][1]),
    .waddr   (mark_slot[1]),
    .wdata   (ram_wdata[1]),
    .wmask   (ram_wmask[1])
  );

  // read stage 1: macro access, fresh flags of the row
  logic             read1_valid_q;
  logic             read1_load_q;
  logic             read1_fill_q;
  logic [5:0]       read1_slot_q;
  logic [1:0][1:0]  read1_use_q;
  logic [63:0]      read1_floor_q;
  logic [1:0][1:0]  read_fresh;
  logic [63:0]      floor_mask;

  always_comb begin
    read_fresh = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == 6'(s)) begin
        for (int p = 0; p < 2; p++) begin
          read_fresh[p][0] = fresh_q[p][0][s];
          read_fresh[p][1] = fresh_q[p][1][s];
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      floor_mask[i] = 7'(i) >= read_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid_q <= 1'b0;
    end else begin
      read1_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_load_q  <= read_load;
    read1_fill_q  <= read_fill;
    read1_slot_q  <= read_slot;
    read1_floor_q <= floor_mask;
    for (int p = 0; p < 2; p++) begin
      read1_use_q[p][0] <= read_fresh[p][0] && read_even;
      read1_use_q[p][1] <= read_fresh[p][1] && read_odd;
    end
  end

  // read stage 2: OR of the rows
  logic        read2_valid_q;
  logic        read2_load_q;
  logic [5:0]  read2_slot_q;
  logic [63:0] read2_row_q;
  logic [63:0] row_merge;

  always_comb begin
    row_merge = '0;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        row_merge = row_merge | (ram_rdata[p][r] & {64{read1_use_q[p][r]}});
      end
    end
    if (read1_fill_q) begin
      row_merge = '1;
    end
    row_merge = row_merge & read1_floor_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read2_valid_q <= 1'b0;
    end else begin
      read2_valid_q <= read1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read2_load_q <= read1_load_q;
    read2_slot_q <= read1_slot_q;
    read2_row_q  <= row_merge;
  end

  // dirty count: bytes, pairs, total
  logic            count1_valid_q;
  logic [5:0]      count1_slot_q;
  logic [7:0][3:0] count1_byte_q;
  logic            count2_valid_q;
  logic [5:0]      count2_slot_q;
  logic [3:0][4:0] count2_pair_q;
  logic [7:0][3:0] byte_count;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_count[b] = '0;
      for (int i = 0; i < 8; i++) begin
        byte_count[b] = byte_count[b] + 4'(read2_row_q[8 * b + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count1_valid_q <= 1'b0;
      count2_valid_q <= 1'b0;
      count_valid    <= 1'b0;
    end else begin
      count1_valid_q <= read2_valid_q && !read2_load_q;
      count2_valid_q <= count1_valid_q;
      count_valid    <= count2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    count1_slot_q <= read2_slot_q;
    count1_byte_q <= byte_count;
    count2_slot_q <= count1_slot_q;
    for (int i = 0; i < 4; i++) begin
      count2_pair_q[i] <= 5'(count1_byte_q[2 * i]) + 5'(count1_byte_q[2 * i + 1]);
    end
    count_slot  <= count2_slot_q;
    count_value <= 7'(count2_pair_q[0]) + 7'(count2_pair_q[1]) + 7'(count2_pair_q[2]) + 7'(count2_pair_q[3]);
  end

  // prepared row of the next round
  logic [63:0] next_row_q;

  always_ff @(posedge clk) begin
    if (read2_valid_q && read2_load_q) begin
      next_row_q <= read2_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_ready <= 1'b0;
    end else begin
      next_ready <= read2_valid_q && read2_load_q;
    end
  end

  // current row
  logic [63:0] row_q;
  logic [1:0]  settle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_q <= '0;
    end else if (row_swap) begin
      row_q <= next_row_q;
    end else if (line_take) begin
      row_q[line_index] <= 1'b0;
    end
  end

  // A new or changed row takes two cycles to reach the find-first-set output.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else if (row_swap || line_take) begin
      settle_q <= 2'd2;
    end else if (settle_q != 0) begin
      settle_q <= settle_q - 1'b1;
    end
  end

  // find-first-set, stage 1 per byte
  logic [7:0]      group_any_q;
  logic [7:0]      group_many_q;
  logic [7:0][2:0] group_low_q;
  logic [7:0][1:0] group_count_q;
  logic [7:0][3:0] group_ones;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_ones[g] = '0;
      for (int i = 0; i < 8; i++) begin
        group_ones[g] = group_ones[g] + 4'(row_q[8 * g + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_count_q[g] <= group_ones[g] > 4'd3 ? 2'd3 : 2'(group_ones[g]);
      group_any_q[g]  <= |row_q[8 * g +: 8];
      group_many_q[g] <= |(row_q[8 * g +: 8] & (row_q[8 * g +: 8] - 8'd1));
      group_low_q[g]  <= '0;
      for (int i = 7; i >= 0; i--) begin
        if (row_q[8 * g + i]) begin
          group_low_q[g] <= 3'(i);
        end
      end
    end
  end

  // find-first-set, stage 2 across bytes
  logic       line_any_q;
  logic       line_last_q;
  logic [2:0] line_count_q;
  logic       first_many;
  logic [4:0] count_sum;

  always_comb begin
    first_many = 1'b0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any_q[g]) begin
        first_many = group_many_q[g];
      end
    end
  end

  // lines left, up to four
  always_comb begin
    count_sum = '0;
    for (int g = 0; g < 8; g++) begin
      count_sum = count_sum + 5'(group_count_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    line_count_q <= count_sum > 5'd4 ? 3'd4 : 3'(count_sum);
    line_any_q  <= |group_any_q;
    line_last_q <= (group_any_q & (group_any_q - 8'd1)) == '0 && !first_many;
    line_index  <= '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any_q[g]) begin
        line_index <= {3'(g), group_low_q[g]};
      end
    end
  end

  assign line_valid = settle_q == 0 && line_any_q;
  assign line_empty = settle_q == 0 && !line_any_q;
  assign line_last  = line_last_q;
  assign line_count = line_count_q;

endmodule
