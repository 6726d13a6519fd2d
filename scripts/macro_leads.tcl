# Clock lead of each SRAM over the registers that drive its inputs, and the hold cells on its input cones

source [file join [file dirname [file normalize [info script]]] load_layout.tcl]

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || [string match *INF* $value]} {
    stop "no $side clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Hold cells as the hold buffer report counts them, by name, and any other hold buffer master that repair
# placed under another name
set hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc hold_kind {inst} {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return named
  }
  if {[[$inst getMaster] getName] in $::hold_masters} {
    return other
  }
  return {}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  stop "no SRAM in $::env(STAGE_DB)"
}

set rows {}
set all_named 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set cell [get_cells $name]

  # clock pins, the latest of them where there are several
  set clock_late {}
  set clock_early {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set late [arrival $pin max]
      if {$clock_late eq {} || $late > $clock_late} {
        set clock_late $late
        set clock_early [arrival $pin min]
      }
    }
  }
  if {$clock_late eq {}} {
    stop "no clock pin on $name"
  }

  # registers that drive the inputs, through logic
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set late_arrivals {}
  set early_arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock] && [get_property $start instance] ne $cell} {
      lappend late_arrivals [arrival $start max]
      lappend early_arrivals [arrival $start min]
    }
  }
  if {[llength $late_arrivals] == 0} {
    stop "no register drives $name"
  }

  # hold cells in the input cones
  set named 0
  set other 0
  foreach fanin [get_fanin -to $inputs -only_cells] {
    set fanin_inst [$block findInst [get_full_name $fanin]]
    if {$fanin_inst eq "NULL"} {
      continue
    }
    switch -- [hold_kind $fanin_inst] {
      named {incr named}
      other {incr other}
    }
  }
  incr all_named $named

  set drivers_mean [mean $late_arrivals]
  lappend rows [list [regsub {\.u_macro$} $name {}] [[$inst getMaster] getName] $clock_late $clock_early \
    [llength $late_arrivals] $drivers_mean [tcl::mathfunc::min {*}$late_arrivals] \
    [tcl::mathfunc::max {*}$late_arrivals] [expr {$drivers_mean - $clock_late}] \
    [expr {[mean $early_arrivals] - $clock_early}] \
    [expr {[tcl::mathfunc::min {*}$early_arrivals] - $clock_late}] $named $other]
}

puts ""
puts "Clock arrivals in ps at $corner_tag, late (max) unless marked early. Lead is the drivers' mean less the"
puts "SRAM's clock pin, early lead the same on early arrivals, and hold lead the earliest driver's early"
puts "arrival less the SRAM's late one. Hold cells are those in the input cones, named hold<number> and of"
puts "other names."
puts [format "%-22s %-18s %6s %6s %7s %6s %6s %6s %6s %6s %6s %5s %5s" SRAM macro clock early drivers \
  mean first last lead early hold cells other]
foreach row $rows {
  puts [format "%-22s %-18s %6.1f %6.1f %7d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d %5d" {*}$row]
}
puts [format "%-22s %-18s %s %5d" total "" [string repeat " " 75] $all_named]
puts ""
puts "ANALYSIS DONE"
