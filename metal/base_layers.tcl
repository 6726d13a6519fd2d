# Base layers of a metal-only change: the cells of the start with their places and status, and no other

proc stop {reason} {
  puts "METAL BASE LAYERS FAIL: $reason"
  exit 1
}

foreach name {METAL_START_CELLS METAL_BASE_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
set cells_file $::env(METAL_START_CELLS)
set database $::env(METAL_BASE_DB)
foreach file [list $cells_file $database] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
source [file join [file dirname [file normalize [info script]]] pin_moves.tcl]
if {[catch {read_cell_states $cells_file} start]} {
  stop $start
}
if {[dict size $start] == 0} {
  stop "$cells_file lists no cell"
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}

set faults [cell_change_faults $start [cell_states]]
if {[llength $faults] > 0} {
  stop "$database against $cells_file: [join $faults {; }]"
}
puts "METAL BASE LAYERS PASS: $database holds the [dict size $start] instances of $cells_file, each with its cell, place, orientation and status"
