# Global placement, timing-driven at the functional clock

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
read_db $build_dir/3_1_scan_swap.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/settings.tcl

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $build_dir/3_2_global_place.odb
