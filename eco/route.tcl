# Kit-update ECO, step 2: repair with the raised wire capacitance on global routes, then route what changed

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set eco_dir $::env(ECO_DIR)
source $flow_dir/corners.tcl
read_db $eco_dir/1_swap.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
source $::env(KIT_UPDATE_DIR)/banned_cells.tcl

set block [ord::get_db_block]

# Cells as they stand after the swap, locked while repair's cells are legalized
set kept_status [dict create]
foreach inst [$block getInsts] {
  dict set kept_status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Global route of the nets that the swap left without wires
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $eco_dir/2_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global route: setup slack [corner_slack slow max] (slow), hold slack [corner_slack fast min] (fast)"

# Repair on global routes
# As in the frozen flow, the scan_en case is lifted while repair_design buffers for slew and load.
# Repair takes only the steps that change a few cells each, moves no cell and rebuilds no logic, and
# hold is repaired only where it fails. The frozen layout was repaired and padded already, and a full
# repair would resize and reroute far more than the swap changed.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup_few_cells 5
repair_hold_missed -0.001

# Legalization of what repair added or resized, with the unchanged cells locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept_status $name] && [$inst getPlacementStatus] eq "PLACED" && \
      [lindex [dict get $kept_status $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $kept_status $name] 0]
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $eco_dir/2_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -fields {slew capacitance fanout}
report_tns
report_tns -min
report_design_area

# The router has taken the wires off every net that repair changed.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Reroute: $unrouted nets without detailed wires"

set setup_slack [corner_slack slow max]
set hold_slack [corner_slack fast min]
puts "After repair on global routes: setup slack $setup_slack (slow), hold slack $hold_slack (fast)"
write_db $eco_dir/2_global_route.odb
if {$setup_slack < -18.0 || $hold_slack < -5.0} {
  error "eco route: timing on global routes is too far from met to route in detail"
}

# Antennas and detailed route
if {[check_antennas -report_file $eco_dir/3_antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}
detailed_route -output_drc $eco_dir/3_route_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/3_antenna.rpt

write_db $eco_dir/3_route.odb
