# Metal-only change, step 1: the pin moves of the change list and the routes of the nets they touch

set metal_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $metal_dir .. flow]]
set build_dir $::env(METAL_DIR)
set start_db $::env(METAL_START)
set change_file $::env(METAL_CHANGE)
source $flow_dir/corners.tcl
read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
source $metal_dir/pin_moves.tcl

set block [ord::get_db_block]

# The change list is refused here, before any edit, if it is anything but pin moves on cells of the layout.
lassign [checked_pin_moves $change_file] moves new_nets
puts "Change: [llength $moves] pin moves and [llength $new_nets] new [expr {[llength $new_nets] == 1 ? "net" : "nets"}] from $change_file"

# Cells and wires at the start
write_cell_states $build_dir/0_start_cells.txt $start_db
set start_cells [cell_states]
set start_wires [wire_signatures]

# Pin moves, with the global routes of what they touch
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set touched [apply_pin_moves $moves $new_nets]
refuse_change $change_file [net_faults $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Change: wires destroyed on the [llength $touched] touched nets: [join $touched {, }]"
global_route -end_incremental

# Detailed route
# A route that stops on a pin without access is run again once that pin's net has lost its wires too.
set rounds 0
while {[llength [set stuck [route_wires_only $build_dir/1_route_drc.rpt]]] > 0} {
  incr rounds
  if {$rounds > 3} {
    error "metal route: pins still without access after $rounds rounds: [join $stuck {, }]"
  }
  set freed {}
  global_route -start_incremental
  foreach text $stuck {
    lassign [split_pin $text] instance pin
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "metal route: the router named $text, which is no connected pin"
    }
    set net [[$inst findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend freed [$net getName]
  }
  global_route -end_incremental
  puts "Route: pins without access ([join $stuck {, }]); wires destroyed on [join [lsort -unique $freed] {, }], round [expr {$rounds + 1}]"
}

# The router may neither add, remove nor move a cell, and fill stays.
set faults [cell_change_faults $start_cells [cell_states]]
if {[llength $faults] > 0} {
  error "metal route: base layers changed: [join $faults {; }]"
}
puts "Base layers: [dict size $start_cells] instances with their cells, places and orientations as at the start"

# Nets whose wires the route changed, the touched ones and their neighbours
set rerouted {}
set wires [wire_signatures]
dict for {name signature} $wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
    lappend rerouted $name
  }
}
puts "Rerouted: [llength $rerouted] nets, [llength $touched] of them touched by the change"
foreach name [lsort $rerouted] {
  puts "  $name[expr {$name in $touched ? "" : " (neighbour)"}]"
}

set antenna_violations [check_antennas -report_file $build_dir/1_antenna.rpt]
if {$antenna_violations > 0} {
  error "metal route: $antenna_violations antenna violations"
}

write_db $build_dir/1_route.odb
