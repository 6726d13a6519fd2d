# Picture of the metal-only layout: the spares that the change uses, the other spares, and the new nets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
source [file join [file dirname [file normalize [info script]]] pin_moves.tcl]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/*" visible true
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}

# Spares whose pins the change list moves, in the first highlight group, and the others in the second
lassign [parse_pin_moves $::env(METAL_CHANGE)] moves new_nets
set used {}
foreach move $moves {
  set instance [lindex $move 0]
  if {[string match spare_* $instance]} {
    lappend used $instance
  }
}
set used [lsort -unique $used]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    gui::highlight_inst $name [expr {$name in $used ? 0 : 1}]
  }
}
foreach name $new_nets {
  gui::focus_net [$block findNet $name]
}
puts "Metal picture: [llength $used] spares in use, [llength $new_nets] new nets drawn"

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1200 $::env(PICTURE_FILE)
