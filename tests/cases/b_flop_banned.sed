# the first scan flop of the netlist made the smallest one, which the kit update bans
0,/SDFHx2_ASAP7_75t_L /s//SDFHx1_ASAP7_75t_L /
