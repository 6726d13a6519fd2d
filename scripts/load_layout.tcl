# Layout at one corner, read in sign-off's order: database, parasitics, constraints, parasitics again

proc stop {text} {
  puts "ANALYSIS FAIL: $text"
  exit 1
}

set corner_tag SS
if {[info exists ::env(LAYOUT_CORNER)]} {
  set corner_tag $::env(LAYOUT_CORNER)
}
set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $corner_tag]} {
  stop "LAYOUT_CORNER is $corner_tag, not one of SS, TT and FF"
}
set corner_name [dict get $corner_names $corner_tag]
set corner_tags [list $corner_name $corner_tag]

foreach variable {STAGE_DB LAYOUT_SPEF SDC_FUNC} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    stop "$variable names no readable file"
  }
}

source flow/corners.tcl
read_db $::env(STAGE_DB)

# The output loads that the constraints set reach the timer only on the next read of the parasitics.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
