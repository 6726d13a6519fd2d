# Kit-update ECO, step 3: repair on wires extracted with the raised rules, fill and the final views

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set eco_dir $::env(ECO_DIR)
set rules $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
source $flow_dir/corners.tcl
read_db $eco_dir/3_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
source $::env(KIT_UPDATE_DIR)/banned_cells.tcl
define_process_corner -ext_model_index 0 X

# Repair on extracted wires
# Each round extracts with the raised rules, repairs, routes what it changed and keeps the round only
# if it gained. The moves are limited as on global routes.
repair_extracted_few_cells $rules 5 -0.001
write_db $eco_dir/4_repair.odb

# Fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Checks
check_placement -verbose
set antenna_violations [check_antennas -report_file $eco_dir/5_final_antenna.rpt]
if {$antenna_violations > 0} {
  error "eco finish: $antenna_violations antenna violations"
}
set wiring_faults [wiring_fault_count]
if {$wiring_faults > 0} {
  error "eco finish: $wiring_faults wiring faults"
}
report_design_area

write_db $eco_dir/5_final.odb
write_def $eco_dir/5_final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $eco_dir/5_final.v

# Timing on wires extracted with the raised rules
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/5_final.spef
read_spef $eco_dir/5_final.spef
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
puts "ECO final: setup slack [corner_slack slow max] (slow), [corner_slack fast max] (fast); hold slack [corner_slack fast min] (fast), [corner_slack slow min] (slow)"
