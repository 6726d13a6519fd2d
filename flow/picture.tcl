# Pictures of the placed layout and of its placement density

set build_dir [file normalize $::env(BUILD_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $build_dir/4_place.def

# Cells, macros and the feedthrough fences, without wires, grid or rows. The detailed view keeps
# the standard cells drawn at this small size.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# The whole die is named as the area, since the offscreen view has no size of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 400 $build_dir/osuna_pme_placed.png

# Placement density over the same area
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Placement rebuild
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 400 $build_dir/osuna_pme_density.png
