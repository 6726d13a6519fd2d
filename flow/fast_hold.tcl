# Hold at the fast corner alone, on extracted wires

# The port budgets count from the register whose clock arrives nearest the mean, and the SDC picks it
# when it is read. Sign-off reads it on extracted wires with the fast corner alone. With both corners
# loaded and no wires yet, the flow's pick came 6.4 ps later at FF in the first layout with spares, and
# every input hold check read that much too well (run 14). This stage loads the fast corner alone,
# extracts, then reads the SDC, as sign-off does, and pads the ends that miss the hold margin there. The
# finishing stage then repairs both corners.
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set corner_tags {fast FF}
source $flow_dir/corners.tcl
read_db $build_dir/5_route.odb
source $flow_dir/settings.tcl

set rules $extraction_rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_checks -path_delay min -format end -group_path_count 10
puts "Before: hold slack [corner_slack fast min] (fast)"

repair_hold_extracted $rules 5 $extracted_hold_margin

report_checks -path_delay min -format end -group_path_count 10
puts "After: hold slack [corner_slack fast min] (fast)"
report_design_area

write_db $build_dir/5_1_fast_hold.odb
