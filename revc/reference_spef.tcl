# Parasitics of a routed DEF as OpenROAD extracts them, for the last hold stage to pad against

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
  asap7sc7p5t_28_SRAM_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(REFERENCE_DEF)

# Cut resistance
# The technology LEF gives the cuts none. The kit's layer values give it in kilohms.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REFERENCE_RULES)
write_spef $::env(REFERENCE_SPEF)
