# RTL copy of pme_quiesce.sv whose hold contexts take a slot of 48 or more
s/slot_q\[c\] <= start_slot;/slot_q[c] <= start_slot | 6'h30;/
