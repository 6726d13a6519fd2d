# Clock network power at TT on placement estimates, against revision B's budget

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set corner_tags {typical TT}
source $flow_dir/corners.tcl
read_db $::env(STAGE_DB)
source $flow_dir/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The timer's clock group is every cell that drives a clock net, as sign-off groups it. The activity is the
# timer's default, not the workload's, so the figure is scaled by the ratio of sign-off's figure to this one on
# the metal-only layout of release 1.3: 5.134 mW against CLOCK_POWER_SCALE_BASE mW read here.
with_output_to_variable text {report_power -corner typical}
puts $text
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_watts]} {
  puts "CLOCK POWER FAIL: no clock group in the power report"
  exit 1
}
set estimate [expr {$clock_watts * 1000.0}]
puts [format "Clock network at TT, timer's activity: %.3f mW" $estimate]
if {![info exists ::env(CLOCK_POWER_BUDGET)] || ![info exists ::env(CLOCK_POWER_SCALE_BASE)]} {
  exit 0
}
set scaled [expr {$estimate * 5.134 / $::env(CLOCK_POWER_SCALE_BASE)}]
set budget $::env(CLOCK_POWER_BUDGET)
puts [format "Clock network at TT, scaled to sign-off's activity: %.3f mW, budget %.3f mW" $scaled $budget]
if {$scaled > $budget} {
  puts [format "CLOCK POWER FAIL: %.3f mW over the budget of %.3f mW" $scaled $budget]
  exit 1
}
puts "CLOCK POWER PASS"
