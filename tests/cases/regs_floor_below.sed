# RTL copy of pme_regs.sv in which SETTLE under SETTLE_MIN acts as itself unless the floor was raised
s/end else if (settle_q < floor_in_use) begin/end else if (floor_raised_q \&\& settle_q < floor_in_use) begin/
