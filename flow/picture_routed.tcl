# Pictures of the routed layout, small for the README and large for the documents

set build_dir [file normalize $::env(BUILD_DIR)]
set picture_dir [file normalize $::env(PICTURE_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/6_final.def"}]

# Cells, macros with their halos, and the feedthrough fences
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Regions" visible true

# Wires on M1 to M4 only
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/*" visible true
foreach layer {M1 V1 M2 V2 M3 V3 M4} {
  gui::set_display_controls "Layers/$layer" visible true
}

# The macro pins are 24 nm squares, too small to be drawn at this scale, so the pictures show the nets
# on those pins alone. Their M4 stubs mark each pin edge and fill the channel it faces. M5 to M7 are left
# out because they cross the macros.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        gui::focus_net [$iterm getNet]
      }
    }
  }
}

# The whole die is named as the area, since the offscreen view has no size of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 800 $picture_dir/osuna_pme_routed.png
save_image -area $area -width 1800 $picture_dir/osuna_pme_routed_large.png

# Spare clusters, highlighted over the cells without wires
gui::clear_focus_nets
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -area $area -width 1200 $picture_dir/osuna_pme_spares.png
