# A layout with one input of a spare NAND gate taken off its tie net, as an unfinished edit would leave it

read_db $::env(STAGE_DB)
set first {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_([0-9]+)_nand2_0$} [$inst getName] -> number] && ($first eq {} || $number < [lindex $first 0])} {
    set first [list $number $inst]
  }
}
if {$first eq {}} {
  error "spare_input_untied: no spare NAND gate in $::env(STAGE_DB)"
}
set inst [lindex $first 1]
puts "spare_input_untied: [$inst getName]/B"
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
write_db $::env(CASE_DB)
