# RTL copy of pme_copy.sv that reports each error with a slot of 48 or more
s/report_slot  = 6'(s);/report_slot  = 6'(s) | 6'h30;/
