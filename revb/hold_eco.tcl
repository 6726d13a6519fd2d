# Revision B, last stage: hold at FF as sign-off reads it, padded by ECO where it misses the margin

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set build_dir $::env(BUILD_DIR)
set corner_tags {fast FF}
source $flow_dir/corners.tcl
read_db $build_dir/6_final.odb
source $flow_dir/settings.tcl

# Sign-off's order: parasitics, constraints, then the parasitics again. The port budgets count from the
# register nearest the mean clock arrival, which the constraints pick when they are read. The stages on
# extracted wires picked another one, and three input ports read 1.1 to 2.7 ps under +6 ps here (run 23).
# HOLD_SPEF names other parasitics of the same layout to pad against, where a revision gives them.
set hold_spef $build_dir/6_final.spef
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  set hold_spef $::env(HOLD_SPEF)
}
read_spef $hold_spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $hold_spef
report_checks -path_delay min -format end -group_path_count 10
puts "Before: hold slack [corner_slack fast min] (fast)"

# Hold cells on the ends that miss, legalized with the other cells locked, then routed
set block [ord::get_db_block]
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental
repair_hold -hold_margin $extracted_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    incr added
  }
}

# The nets whose pins changed lose their wires, so that the router takes them anew.
set rerouted 0
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "Hold ECO: $added cells added, $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $build_dir/7_final_drc.rpt -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $build_dir/7_final_antenna.rpt]
if {$antenna_violations > 0} {
  error "hold eco: $antenna_violations antenna violations"
}

write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $build_dir/7_final.v

# Timing as sign-off reads it
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_final.spef
read_spef $build_dir/7_final.spef
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final.spef
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -format end -group_path_count 5
puts "After: hold slack [corner_slack fast min] (fast)"
