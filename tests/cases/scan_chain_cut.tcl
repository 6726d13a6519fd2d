# A final layout with the SI pin of one scan register cut, so that its chain ends in the middle

read_db $::env(STAGE_DB)
set name {u_snoop.mark_line\[2\]$_DFF_P_}
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "scan_chain_cut: no $name in $::env(STAGE_DB)"
}
[$inst findITerm SI] disconnect
write_db $::env(CASE_DB)
