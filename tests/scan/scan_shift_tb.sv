// Scan shift through every chain of a gate-level osuna_pme
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 5.0;
  localparam int MAX_CYCLES = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks run at the shift rate with aligned edges. The other inputs float, since in shift every
  // register takes SI.
  osuna_pme dut (
    .clk        (clk),
    .lite_clk   (clk),
    .rst_n      (1'b1),
    .lite_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int   length [CHAINS];
  bit   inverted [CHAINS];
  logic seen [CHAINS][MAX_CYCLES];

  // alternating bits, then a walking one in 16-bit words, then a scrambled count
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 64) begin
      return cycle[0];
    end
    if (cycle < 64 + 256) begin
      return (cycle - 64) % 16 == (cycle - 64) / 16;
    end
    return ^((32'(cycle) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA6B));
  endfunction

  // shifts after which the pattern leaves the chain whole, or -1
  function automatic int measured_length(int chain, int pattern_length, int longest, bit polarity);
    for (int delay = 0; delay <= longest; delay++) begin
      bit whole = 1'b1;
      for (int cycle = 0; cycle < pattern_length && whole; cycle++) begin
        whole = seen[chain][cycle + delay] === (pattern_bit(chain, cycle) ^ polarity);
      end
      if (whole) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string chains_file;
    int    file;
    int    chain;
    int    longest;
    int    pattern_length;
    int    cycles;
    int    failed;

    // chain lengths and polarities traced from the netlist
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(chains_file, "r");
    longest = 0;
    if (file == 0) begin
      $fatal(1, "cannot read %s", chains_file);
    end
    for (int index = 0; index < CHAINS; index++) begin
      int count;
      int invert;
      if ($fscanf(file, "%d %d %d", chain, count, invert) != 3 || chain != index) begin
        $fatal(1, "%s: no line for chain %0d", chains_file, index);
      end
      length[index] = count;
      inverted[index] = invert[0];
      longest = count > longest ? count : longest;
    end
    $fclose(file);

    pattern_length = longest + 64;
    cycles = longest + pattern_length;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d registers are longer than the bench allows", longest);
    end

    // shift
    // scan_out is read in the low phase, where it holds what the last rising edge shifted out.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        seen[index][cycle] = scan_out[index];
        scan_in[index] = cycle < pattern_length ? pattern_bit(index, cycle) : 1'b0;
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    // compare
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int cycle = 0; cycle < pattern_length; cycle++) begin
        if (seen[index][cycle + length[index]] !== (pattern_bit(index, cycle) ^ inverted[index])) begin
          wrong++;
          first = first < 0 ? cycle + length[index] : first;
        end
      end
      if (wrong == 0) begin
        $display("chain %2d  %4d registers  %s  pass", index, length[index],
                 inverted[index] ? "inverted    " : "not inverted");
      end else begin
        int    direct;
        int    flipped;
        string found;
        direct = measured_length(index, pattern_length, longest, inverted[index]);
        flipped = measured_length(index, pattern_length, longest, !inverted[index]);
        found = direct >= 0 ? $sformatf("pattern comes out after %0d shifts", direct)
              : flipped >= 0 ? $sformatf("pattern comes out with the other polarity after %0d shifts", flipped)
              : "pattern does not come out whole at any length";
        $display("chain %2d  %4d registers  FAIL  %0d of %0d bits wrong, first at shift %0d, %s",
                 index, length[index], wrong, pattern_length, first, found);
        failed++;
      end
    end

    $display("%0d shifts of %0d bits on each chain at %.1f ns", cycles, pattern_length, PERIOD_NS);
    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
