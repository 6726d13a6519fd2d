# Repair and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
read_db $build_dir/3_4_stitch.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/settings.tcl

# Slew, load and fanout. scan_en is held at 0 by case analysis in functional mode, so -case_ports
# is needed for it to get its buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair before the tree, since placement's own buffering leaves weak drivers on some long
# nets. It also pads the few scan inputs that miss hold with no clock latency.
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_design_area

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
