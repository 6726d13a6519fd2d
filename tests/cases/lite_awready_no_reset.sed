# RTL copy of pme_lite_port.sv whose AWREADY flop has no reset, for the four-state reset check
0,/awready_q <= 1'b0;/{/awready_q <= 1'b0;/d}
