# RTL copy of pme_copy.sv that issues every read with a slot field of 48 or more
s/arid_q   <= {cmd_slot, free_index};/arid_q   <= {cmd_slot | 6'h30, free_index};/
