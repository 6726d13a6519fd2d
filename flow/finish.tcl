# Fill, final checks and the final views

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
read_db $build_dir/5_1_fast_hold.odb
source $flow_dir/settings.tcl

# Hold on extracted wires
# Global routes misjudge the port paths by a few ps, since the mean clock arrival that their input
# delays count from moves too. Hold is therefore repaired once more on extracted wires, where it
# misses the margin only. The SDC is read after extraction, as sign-off reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set setup_margin 5
if {[info exists extracted_setup_margin]} {
  set setup_margin $extracted_setup_margin
}
repair_hold_extracted $extraction_rules $setup_margin $extracted_hold_margin

# Fill
# Plain fillers only, since decap cells dropped in after routing can break spacing to the wires. Each
# gap takes fillers of the threshold voltage of its neighbours, so all three are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Checks
check_placement -verbose
set antenna_violations [check_antennas -report_file $build_dir/6_final_antenna.rpt]
if {$antenna_violations > 0} {
  error "finish: $antenna_violations antenna violations"
}
report_design_area

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $build_dir/6_final.v

# Timing on extracted wires
# Extraction drops the router's patches in memory, so it follows the writes above.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -fields {slew capacitance fanout}

# Slew and load with the scan_en tree included, which its case analysis hides otherwise
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]

report_tns
report_tns -min
puts "Final: setup slack [corner_slack slow max] (slow), [corner_slack fast max] (fast); hold slack [corner_slack fast min] (fast), [corner_slack slow min] (slow)"
