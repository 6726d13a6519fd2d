# Metal-only change, step 2: checks, the final views, and timing on wires extracted with the raised rules

set metal_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $metal_dir .. flow]]
set build_dir $::env(METAL_DIR)
set rules $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
source $flow_dir/corners.tcl
read_db $build_dir/1_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
source $metal_dir/pin_moves.tcl
define_process_corner -ext_model_index 0 X

# Checks
check_placement -verbose
set antenna_violations [check_antennas -report_file $build_dir/2_final_antenna.rpt]
if {$antenna_violations > 0} {
  error "metal finish: $antenna_violations antenna violations"
}
set wiring_faults [wiring_fault_count]
if {$wiring_faults > 0} {
  error "metal finish: $wiring_faults wiring faults"
}
report_design_area

write_db $build_dir/2_final.odb
write_def $build_dir/2_final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $build_dir/2_final.v

# Timing on wires extracted with the raised rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/2_final.spef
read_spef $build_dir/2_final.spef
report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -fields {slew capacitance fanout}

unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]

report_tns
report_tns -min

# Paths through every output that the change connects
lassign [parse_pin_moves $::env(METAL_CHANGE)] moves new_nets
foreach move $moves {
  lassign $move instance pin net
  set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
  if {$net eq "-" || ![$iterm isOutputSignal]} {
    continue
  }
  puts "Changed output $instance/$pin on $net: setup slack [through_slack $instance/$pin slow max] ps (SS),\
 hold slack [through_slack $instance/$pin fast min] ps (FF)"
  report_checks -through [get_pins $instance/$pin] -path_delay max -corner slow -fields {slew capacitance fanout}
  report_checks -through [get_pins $instance/$pin] -path_delay min -corner fast -fields {slew capacitance fanout}
}

puts "Metal final: setup slack [corner_slack slow max] (slow), [corner_slack fast max] (fast); hold slack [corner_slack fast min] (fast), [corner_slack slow min] (slow)"
