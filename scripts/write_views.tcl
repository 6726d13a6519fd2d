# DEF and Verilog views of a stage's database, for sign-off's early run and the equivalence check
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(STAGE_NETLIST)
