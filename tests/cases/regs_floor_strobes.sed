# RTL copy of pme_regs.sv whose floor takes a write whatever WSTRB[1:0] hold
s/if (select_settle_min && lite_cmd_wstrb\[1:0\] == 2'b11) begin/if (select_settle_min) begin/
