# Clock lead of each SRAM over the registers that drive its inputs, and the hold cells on its input cones

source [file join [file dirname [file normalize [info script]]] load_layout.tcl]

set hold_limit ""
if {[info exists ::env(MACRO_HOLD_LIMIT)] && $::env(MACRO_HOLD_LIMIT) ne ""} {
  set hold_limit $::env(MACRO_HOLD_LIMIT)
  if {![string is integer -strict $hold_limit] || $hold_limit < 0} {
    stop "MACRO_HOLD_LIMIT is not a count of hold cells: $hold_limit"
  }
}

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
set hold_cells [dict create]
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

  # registers that drive the inputs, through logic, and the one whose clock comes earliest
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set late_arrivals {}
  set early_arrivals {}
  set earliest {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock] && [get_property $start instance] ne $cell} {
      set early [arrival $start min]
      lappend late_arrivals [arrival $start max]
      lappend early_arrivals $early
      if {$earliest eq {} || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name [get_property $start instance]]]
      }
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
    set kind [hold_kind $fanin_inst]
    if {$kind ne {}} {
      incr $kind
      dict set hold_cells [$fanin_inst getName] $kind
    }
  }

  set drivers_mean [mean $late_arrivals]
  lappend rows [list [regsub {\.u_macro$} $name {}] [[$inst getMaster] getName] $clock_late $clock_early \
    [llength $late_arrivals] $drivers_mean [tcl::mathfunc::min {*}$late_arrivals] \
    [tcl::mathfunc::max {*}$late_arrivals] [expr {$drivers_mean - $clock_late}] \
    [expr {[mean $early_arrivals] - $clock_early}] \
    [expr {[tcl::mathfunc::min {*}$early_arrivals] - $clock_late}] $named $other [lindex $earliest 1]]
}

puts ""
puts "Clock arrivals in ps at $corner_tag, late (max) unless marked early. Lead is the drivers' mean less the"
puts "SRAM's clock pin, early lead the same on early arrivals, and hold lead the earliest driver's early"
puts "arrival less the SRAM's late one. Hold cells are those in the input cones, named hold<number> and of"
puts "other names. The earliest driver is the register whose clock pin has the smallest early arrival."
puts [format "%-22s %-18s %6s %6s %7s %6s %6s %6s %6s %6s %6s %5s %5s  %s" SRAM macro clock early drivers \
  mean first last lead early hold cells other "earliest driver"]
foreach row $rows {
  puts [format "%-22s %-18s %6.1f %6.1f %7d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d %5d  %s" {*}$row]
}

# A hold cell in the cones of several SRAMs counts once in the total.
set named_total 0
set other_total 0
dict for {name kind} $hold_cells {
  incr ${kind}_total
}
set hold_total [expr {$named_total + $other_total}]
puts [format "%-22s %-18s %s %5d %5d" total "" [string repeat " " 75] $named_total $other_total]
puts ""
puts "Hold cells on SRAM inputs: $hold_total"

if {$hold_limit eq ""} {
  puts ""
  puts "ANALYSIS DONE"
  exit 0
}
puts "Limit on hold cells on SRAM inputs: $hold_limit"
puts ""
if {$hold_total <= $hold_limit} {
  puts "MACRO LEADS PASS"
  exit 0
}
set worst {}
foreach row $rows {
  set count [expr {[lindex $row 11] + [lindex $row 12]}]
  if {$worst eq {} || $count > [lindex $worst 1]} {
    set worst [list [lindex $row 0] $count]
  }
}
puts "MACRO LEADS FAIL: $hold_total hold cells on SRAM inputs, over the limit of $hold_limit\
  (most on [lindex $worst 0]: [lindex $worst 1])"
exit 1
