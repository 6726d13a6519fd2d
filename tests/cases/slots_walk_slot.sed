# RTL copy of pme_slots.sv whose order sweep runs on to slot 44 before it wraps
s/walk_index_q <= walk_index_q == 6'(SLOTS - 1) ? '0 : walk_index_q + 1'b1;/walk_index_q <= walk_index_q == 6'(SLOTS + 1) ? '0 : walk_index_q + 1'b1;/
