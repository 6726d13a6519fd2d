# RTL copy of pme_copy.sv whose line metadata holds a slot of 48 or more
s/assign meta_wdata = {cmd_dst_q\[19:0\], cmd_line_q, cmd_slot_q};/assign meta_wdata = {cmd_dst_q[19:0], cmd_line_q, cmd_slot_q | 6'h30};/
