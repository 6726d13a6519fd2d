# Global route, repair on its wires, antennas and detailed route

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
read_db $build_dir/5_cts.odb
source $flow_dir/settings.tcl

# Global route
# Without -allow_congestion an overflow stops the stage here, with the congestion report written.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the register whose clock arrives nearest the mean, which the SDC picks when
# it is read, so it is read once the wires are estimated, as sign-off reads it after its extraction.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
puts "Global route: setup slack [corner_slack slow max] (slow), hold slack [corner_slack fast min] (fast)"

# Repair on global routes
# scan_en is held at 0 by case analysis, which hides the slew on its buffer tree from repair. The
# clock tree stage moves some clock gates up to 80 um from the scan_en buffers that placement gave
# them, and on global routes their SE pins then break the slew limit, which sign-off checks in both
# modes. So the case is lifted while repair_design buffers for slew and load.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
if {$route_hold_repair} {
  repair_hold -setup_margin 5 -hold_margin 8
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -fields {slew capacitance fanout}
report_tns
report_tns -min
report_design_area

# Detailed routing only follows a global route that nearly meets timing: at most 2% of the clock
# period short of setup at the slow corner, and short of hold at the fast one by no more than the settings
# allow (5 ps where hold is repaired here).
set setup_slack [corner_slack slow max]
set hold_slack [corner_slack fast min]
puts "After repair on global routes: setup slack $setup_slack (slow), hold slack $hold_slack (fast)"
if {$setup_slack < -18.0 || $hold_slack < $route_hold_gate} {
  write_db $build_dir/5_route_global.odb
  error "route: timing on global routes is too far from met to route in detail"
}

# Antennas
# The kit has no diode cell, so any violation is cured with metal bridges.
if {[check_antennas -report_file $build_dir/5_route_antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# Detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/5_route_antenna.rpt

write_db $build_dir/5_route.odb
