# A change list checked against the start layout and applied in memory, without routing

set metal_dir [file dirname [file normalize [info script]]]
source $metal_dir/pin_moves.tcl
set change_file $::env(METAL_CHANGE)
read_db $::env(METAL_START)

lassign [checked_pin_moves $change_file] moves new_nets
set touched [apply_pin_moves $moves $new_nets]
refuse_change $change_file [net_faults $touched]
puts "METAL CHANGE ACCEPTED: $change_file: [llength $moves] pin moves, [llength $new_nets] new\
 [expr {[llength $new_nets] == 1 ? "net" : "nets"}], [llength $touched] nets touched ([join $touched {, }])"
