# A final layout with the input of one hold buffer cut, as an unfinished edit would leave it

read_db $::env(STAGE_DB)
set first {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && ($first eq {} || $number < [lindex $first 0])} {
    set first [list $number $inst]
  }
}
if {$first eq {}} {
  error "hold_buffer_cut: no hold buffer in $::env(STAGE_DB)"
}
puts "hold_buffer_cut: [[lindex $first 1] getName]"
[[lindex $first 1] findITerm A] disconnect
write_db $::env(CASE_DB)
