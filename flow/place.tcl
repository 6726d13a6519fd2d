# Global placement, timing-driven at the functional clock

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
read_db $build_dir/3_1_scan_swap.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/settings.tcl

# Timing-driven placement builds no cell, but barring the adders changed its estimates and with them the
# placement and the clock tree (702 clock buffers against 558, and 0.6 mW more clock power, in run 16),
# so it keeps the cell list of release 1.1.
unset_dont_use {FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx3_ASAP7_75t_R
  MAJx3_ASAP7_75t_L}

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $build_dir/3_2_global_place.odb
