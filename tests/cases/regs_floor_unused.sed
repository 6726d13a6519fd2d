# RTL copy of pme_regs.sv whose settle interval keeps to SETTLE_MIN under the raised floor
s/end else if (settle_q < floor_in_use) begin/end else if (settle_q < SETTLE_FLOOR) begin/
s/cfg_settle_q <= floor_in_use;/cfg_settle_q <= SETTLE_FLOOR;/
