# RTL copy of pme_regs.sv whose floor takes no write, as in release 1.2
s/floor_raised_q <= write_bits\[15:0\] > SETTLE_FLOOR;/floor_raised_q <= 1'b0;/
