# A final layout with the input of one hold buffer cut, as an unfinished edit would leave it

read_db $::env(STAGE_DB)
set inst [[ord::get_db_block] findInst hold10000]
if {$inst eq "NULL"} {
  error "hold_buffer_cut: no hold10000 in $::env(STAGE_DB)"
}
[$inst findITerm A] disconnect
write_db $::env(CASE_DB)
