# Ungated nets of the built clk tree, and the spare register clock taps on its leaves

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}

set tap_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tap_nets [list $net [net_arrival $net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "Clock tree of clk: [llength $tap_nets] ungated nets"

proc pin_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

# Spare register taps, each on the nearest ungated net that clocks scan flops
# A net that clocks only clock gates lies higher in the tree, and its clock came up to 77 ps early.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_nets {}
foreach entry $tap_nets {
  if {[clocks_registers [lindex $entry 0]]} {
    lappend leaf_nets [lindex $entry 0]
  }
}
foreach iterm $spare_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  foreach net $leaf_nets {
    set distance [pin_distance $net $x $y]
    if {$distance ne {} && ($best eq {} || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  if {$best eq {}} {
    error "cts: no clock leaf for [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 0]
}
puts "Clock pins of [llength $spare_clock_pins] spare registers tapped from [llength $leaf_nets] leaf nets"
estimate_parasitics -placement
