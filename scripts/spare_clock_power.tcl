# Power of the spare registers' clock pins at TT, and what their loads add to the clock leaves that tap them

source [file join [file dirname [file normalize [info script]]] load_layout.tcl]

foreach variable {SPARE_TAP_WIRES ACTIVITY_FILE} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    stop "$variable names no readable file"
  }
}

proc power_of {instances} {
  set sums {0.0 0.0 0.0}
  foreach inst $instances {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set sums [lmap sum $sums value [lrange $power 0 2] {expr {$sum + $value}}]
  }
  return $sums
}

proc capacitance {net} {
  with_output_to_variable text {report_net -digits 5 $net}
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]
      || ![regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $text -> pins]} {
    stop "no capacitance in the report of $net"
  }
  return [list $wire $pins]
}

proc microwatts {values} {
  lmap value $values {format %.3f [expr {$value * 1e6}]}
}

# Spare registers and the nets that clock them
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_register_[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  stop "no spare register in $::env(STAGE_DB)"
}
set net_spares [dict create]
foreach inst $spares {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName] has no clock"
  }
  dict lappend net_spares [$net getName] [$inst getName]
}

# Tap wires from the parasitics, one line a net
set tap_wire [dict create]
set file [open $::env(SPARE_TAP_WIRES)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] net count wire tap
  dict set tap_wire $net [expr {$tap * 1e3}]
}
close $file
dict for {net names} $net_spares {
  if {![dict exists $tap_wire $net]} {
    stop "$::env(SPARE_TAP_WIRES) has no line for $net"
  }
}

# Workload activity of the spare registers' pins
# The file gives transitions a second, and the command takes them a time unit of the constraints (ps).
set wanted [dict create]
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set wanted "[$inst getName].[[$iterm getMTerm] getName]" "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set found 0
set file [open $::env(ACTIVITY_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}} $line -> key density duty] && [dict exists $wanted $key]} {
    set_power_activity -pins [get_pins [dict get $wanted $key]] -density [expr {$density * 1e-12}] -duty $duty
    incr found
  }
}
close $file
if {$found != [dict size $wanted]} {
  stop "the activity file gives $found of the [dict size $wanted] spare register pins"
}

# Before: the registers, the leaf drivers and the other loads of each leaf
# Clock pins take their activity from the clock in the constraints, the file's figure for them too.
set spare_cells [lmap inst $spares {get_cells [$inst getName]}]
lassign [power_of $spare_cells] spare_internal spare_switching spare_leakage
set rows [dict create]
dict for {net names} $net_spares {
  set drivers {}
  set others {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $cell
    } elseif {[get_full_name $cell] ni $names} {
      lappend others $cell
    }
  }
  dict set rows $net [list $drivers $others [power_of $drivers] [power_of $others] [capacitance $net]]
}

# After: the spare clock pins taken off their nets in this session only, with the wires read again
foreach inst $spares {
  $inst setDoNotTouch 0
}
dict for {net names} $net_spares {
  foreach name $names {
    disconnect_pin $net $name/CLK
  }
}
read_spef $::env(LAYOUT_SPEF)

puts ""
puts "Power in uW at $corner_tag on the workload activity. Driver and other loads give internal and switching"
puts "power with the spare clock pins and without them. Capacitance is in fF (pins at their larger value)."
puts [format "%-22s %6s %8s %8s %8s %8s %9s %9s %9s %9s %9s %9s" net spares wire tap pins "pins off" \
  "drv int" "drv sw" "int off" "sw off" "others" "off"]
set totals [dict create]
dict for {net row} $rows {
  lassign $row drivers others driver_before others_before capacitance_before
  lassign $capacitance_before wire pins
  lassign [capacitance $net] wire_after pins_after
  lassign [power_of $drivers] internal_after switching_after
  lassign [power_of $others] others_internal_after
  lassign $driver_before internal switching
  set tap [dict get $tap_wire $net]

  # The tap wire is priced at the net's own switching power for each fF of load that stays.
  set per_ff [expr {$switching_after / ($wire_after + $pins_after)}]
  foreach {name value} [list \
      pins [expr {$switching - $switching_after}] \
      driver_internal [expr {$internal - $internal_after}] \
      others_internal [expr {[lindex $others_before 0] - $others_internal_after}] \
      tap [expr {$per_ff * $tap}] \
      leaf_switching $switching leaf_internal $internal] {
    if {![dict exists $totals $name]} {
      dict set totals $name 0.0
    }
    dict set totals $name [expr {[dict get $totals $name] + $value}]
  }
  puts [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $net \
    [llength [dict get $net_spares $net]] $wire $tap $pins $pins_after {*}[microwatts [list $internal \
    $switching $internal_after $switching_after [lindex $others_before 0] $others_internal_after]]]
}

puts ""
puts [format "Spare registers: %d on %d leaf nets" [llength $spares] [dict size $net_spares]]
puts [format "Spare registers' own power: internal %.4f mW, switching %.4f mW, leakage %.6f mW" \
  [expr {$spare_internal * 1e3}] [expr {$spare_switching * 1e3}] [expr {$spare_leakage * 1e3}]]
puts [format "Leaf drivers of these nets: internal %.4f mW, switching %.4f mW" \
  [expr {[dict get $totals leaf_internal] * 1e3}] [expr {[dict get $totals leaf_switching] * 1e3}]]
puts [format "Added by the spare clock pins: switching %.4f mW, leaf driver internal %.4f mW, other loads' internal %.4f mW" \
  [expr {[dict get $totals pins] * 1e3}] [expr {[dict get $totals driver_internal] * 1e3}] \
  [expr {[dict get $totals others_internal] * 1e3}]]
puts [format "Added by the tap wires: switching %.4f mW" [expr {[dict get $totals tap] * 1e3}]]
puts ""
puts "ANALYSIS DONE"
