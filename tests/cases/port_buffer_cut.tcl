# A final layout whose port buffer on ft_in[0] has its output cut, as an unfinished edit would leave it

read_db $::env(STAGE_DB)
set inst [[ord::get_db_block] findInst ft_in_0_port_buffer]
if {$inst eq "NULL"} {
  error "port_buffer_cut: no ft_in_0_port_buffer in $::env(STAGE_DB)"
}
$inst setDoNotTouch 0
[[$inst findITerm Y] getNet] setDoNotTouch 0
[$inst findITerm Y] disconnect
write_db $::env(CASE_DB)
