# Timing view of one corner, and the abstract LEF with the slow one

set build_dir $::env(BUILD_DIR)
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

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The view's SDC has no set_driving_cell, whose cell would be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model $view_dir/osuna_pme_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/osuna_pme.lef
}
