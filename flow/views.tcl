# Timing view and SPEF of one corner, the abstract LEF with the slow one, or the constraints of one mode

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# One corner a session, since with several loaded the fast view takes the slow clock-to-output
foreach vt {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $liberty_dir/$macro.lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# Constraints of one mode as the timer reads them, with the port budgets worked out
if {[info exists ::env(VIEW_MODE_SDC)]} {
  read_sdc $::env(VIEW_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/osuna_pme_[file rootname [file tail $::env(VIEW_MODE_SDC)]].sdc
  exit
}

# The kit has one set of extraction rules, so the SPEF of each corner is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $view_dir/osuna_pme_$corner.spef
read_spef $view_dir/osuna_pme_$corner.spef

# The view's SDC has no set_driving_cell, whose cell would be counted into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model $view_dir/osuna_pme_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/osuna_pme.lef
}
