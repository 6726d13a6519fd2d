# Picture of revision B: the SRAM group taps with their clock nets, and the spare clusters

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}

# Taps in the first highlight group with the nets into and out of them, spares in the second
set block [ord::get_db_block]
set taps 0
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_tap $name]} {
    gui::highlight_inst $name 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        gui::focus_net [$iterm getNet]
      }
    }
    incr taps
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 1
    incr spares
  }
}
puts "Base-layer picture: $taps taps and $spares spare cells"

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1200 $::env(PICTURE_FILE)
