// Four-state reset check of osuna_pme's control outputs, on the RTL or a netlist
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 64;

  // Checks start two cycles of each clock after its synchronized reset has asserted, which is at most three
  // cycles after the pin.
  localparam int FIRST_CHECKED_EDGE = 5;

  // ports, idle: no valid, every ready high, zero payloads
  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         snoop0_valid = 1'b0;
  logic         snoop0_ready;
  logic [63:0]  snoop0_req = '0;
  logic         snoop1_valid = 1'b0;
  logic         snoop1_ready;
  logic [63:0]  snoop1_req = '0;
  logic         remap_valid;
  logic         remap_ready = 1'b1;
  logic [63:0]  remap_data;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [13:0]  m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wuser;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [13:0]  m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [13:0]  m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [13:0]  m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_ruser = 1'b0;
  logic [543:0] ft_in = '0;
  logic [543:0] ft_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  osuna_pme dut (.*);

  // output groups
  localparam int GROUPS = 9;
  localparam string NAMES [GROUPS] = '{"snoop", "remap", "AXI4 AR", "AXI4 AW", "AXI4 W", "AXI4 B", "AXI4 R",
                                       "AXI4-Lite", "irq"};
  localparam string SIGNALS [GROUPS] = '{
    "snoop0_ready snoop1_ready", "remap_valid", "m_axi_arvalid", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
    "m_axi_rready", "s_axil_awready wready arready bvalid rvalid, bresp and rresp where valid", "irq"};
  localparam bit ON_LITE [GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1};

  // One bit for each output of a group, X where the output is unknown or floating.
  function automatic logic [7:0] group_bits(int group);
    case (group)
      0: return {snoop0_ready, snoop1_ready};
      1: return remap_valid;
      2: return m_axi_arvalid;
      3: return m_axi_awvalid;
      4: return m_axi_wvalid;
      5: return m_axi_bready;
      6: return m_axi_rready;
      7: return {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                 s_axil_bvalid !== 1'b0 ? ^s_axil_bresp : 1'b0,
                 s_axil_rvalid !== 1'b0 ? ^s_axil_rresp : 1'b0};
      default: return irq;
    endcase
  endfunction

  int checked [GROUPS];
  int unknown [GROUPS];
  real first_unknown [GROUPS];
  logic [7:0] first_value [GROUPS];
  int clk_edges = 0;
  int lite_edges = 0;

  // clocks, lite_clk at half the rate with its rising edges on clk's
  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) lite_clk = ~lite_clk;

  always @(posedge clk) clk_edges++;
  always @(posedge lite_clk) lite_edges++;

  // Outputs are sampled at clk's falling edge, away from every rising edge.
  always @(negedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if ((ON_LITE[group] ? lite_edges : clk_edges) >= FIRST_CHECKED_EDGE) begin
        checked[group]++;
        if ($isunknown(group_bits(group))) begin
          if (unknown[group] == 0) begin
            first_unknown[group] = $realtime;
            first_value[group] = group_bits(group);
          end
          unknown[group]++;
        end
      end
    end
  end

  initial begin
    int failed;

    // Both pins are low from time zero, and go high together at a falling edge of clk.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    #(PERIOD_NS / 4);

    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (checked[group] == 0) begin
        $display("FAIL  %s (%s): never checked", NAMES[group], SIGNALS[group]);
        failed++;
      end else if (unknown[group] > 0) begin
        $display("FAIL  %s (%s): unknown in %0d of %0d samples, first at %.3f ns as %b", NAMES[group],
                 SIGNALS[group], unknown[group], checked[group], first_unknown[group], first_value[group]);
        failed++;
      end else begin
        $display("pass  %s (%s): %0d samples", NAMES[group], SIGNALS[group], checked[group]);
      end
    end

    $display("resets released after %0d clk cycles, %0d cycles run after", RESET_CYCLES, RUN_CYCLES);
    $display("at the end: snoop ready %b, remap_valid %b, AR AW W valid %b%b%b, B R ready %b%b, lite %b, irq %b",
             {snoop0_ready, snoop1_ready}, remap_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
             m_axi_rready, group_bits(7), irq);
    if (failed > 0) begin
      $display("RESET FAIL: %0d of %0d output groups unknown after reset", failed, GROUPS);
    end else begin
      $display("RESET PASS: %0d output groups known from two cycles after reset", GROUPS);
    end
    $display("%0d passed, %0d failed", GROUPS - failed, failed);
    if (failed > 0) begin
      $error("reset check failed");
    end
    $finish;
  end

endmodule
