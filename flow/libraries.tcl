# Slow-corner Liberty, standard cells in three Vts and the four macros
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $liberty_dir/$macro.lib
}
