# Slow and fast Liberty for the stages behind the clock tree, with the macros' typical views in both
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# A stage may load the fast corner alone by setting corner_tags first.
if {![info exists corner_tags]} {
  set corner_tags {slow SS fast FF}
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty -corner $corner $liberty_dir/$macro.lib
  }
}

# Worst setup slack at the slow corner and worst hold slack at the fast one, for the logs and the stage gates
proc corner_slack {corner delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -format slack_only]
  set worst {}
  foreach {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $text] {
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
