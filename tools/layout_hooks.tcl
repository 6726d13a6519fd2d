# Hold repair for the layout stages, sourced by flow/settings.tcl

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
