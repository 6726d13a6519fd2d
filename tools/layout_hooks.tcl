# Router commands of the layout stages, the ECO and metal-only changes, sourced by flow/settings.tcl

# laypnr pads every end that meets its hold margin narrowly unless -hold_missed_only is given, and the
# hold cells then overshoot by a cell each, so only ends that miss are padded.
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_missed_only {*}$args
  set_dont_use $::hold_cells
}

# After detailed routing, on extracted wires: repair_routed_timing extracts, repairs, routes what changed
# and keeps a round only where it gained.
proc repair_hold_extracted {rules setup_margin hold_margin} {
  unset_dont_use $::hold_cells
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -hold_args {-hold_missed_only}
  set_dont_use $::hold_cells
}

# Kit-update ECO
# The ECO repairs a layout that is padded and closed already, so repair keeps to the steps that change a
# few cells each, moves no cell and rebuilds no logic. Its hold repair leaves the hold cells barred.
set few_cell_moves {-few_cells -skip_size_down -skip_pin_swap -skip_remap -skip_cell_moves}

# setup repair on global routes
proc repair_setup_few_cells {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin {*}$::few_cell_moves
}

# hold repair of the ends that miss
proc repair_hold_missed {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# repair rounds on extracted wires
proc repair_extracted_few_cells {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -repair_args $::few_cell_moves -hold_args {-hold_missed_only}
}

# opens, dead ends and rings in the wiring, as a count
proc wiring_fault_count {} {
  check_wiring
}

# Metal-only changes on the spares
# laypnr's detailed_route cures antennas with repeaters and load gates unless -bridge_antennas keeps it to
# metal bridges, and a metal-only change may add no cell. A route that stops on a pin without an access
# point (DRT-1231) names the pin only in the log, so the log is read here and the pins are returned for the
# caller to free their nets and route again. An empty list means the route ended.
proc route_wires_only {drc_report} {
  set failed [catch {with_output_to_variable log \
    {detailed_route -bridge_antennas -output_drc $drc_report -verbose 1}} message]
  puts -nonewline $log
  if {!$failed} {
    return {}
  }
  set pins {}
  foreach line [split $log \n] {
    if {[string match *DRT-1231* $line]} {
      foreach token [regexp -all -inline {\S+/\S+} $line] {
        lappend pins [string trimright $token ".,:;"]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "detailed route failed: $message"
  }
  return $pins
}
