# RTL copy of pme_copy.sv that issues every write with a slot field of 48 or more
s/awid_q      <= {meta_slot, meta_entry_q};/awid_q      <= {meta_slot | 6'h30, meta_entry_q};/
