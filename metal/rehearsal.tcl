# Rehearsal of a metal-only change: a buffer with room on its paths is rebuilt from two spare inverters of the
# nearest complete cluster, and the pin moves are written as a change list

set metal_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $metal_dir .. flow]]
set build_dir $::env(METAL_DIR)
set start_db $::env(METAL_START)
set rules $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
source $flow_dir/corners.tcl
read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
source $flow_dir/spare_cells.tcl
source $metal_dir/pin_moves.tcl
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing on wires extracted with the raised rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/0_start.spef
read_spef $build_dir/0_start.spef

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cluster_name {number} {
  return [string trimright [spare_name $number {}] _]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Complete clusters
# A cluster counts when each role of flow/spare_cells.tcl is there with its cell, every gate input and
# register D is on the net of the cluster's tie cell of its level, and every gate output is open. The
# registers' scan connections are the spare report's to judge, since this change uses gates only.
set roles [dict create]
foreach {role master level} $spare_cells {
  dict set roles $role [list $master $level]
}
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> number role] && [dict exists $roles $role]} {
    dict set members [scan $number %d] $role $inst
  }
}

set clusters {}
set incomplete {}
foreach number [lsort -integer [dict keys $members]] {
  set cluster [dict get $members $number]
  set faults {}
  dict for {role entry} $roles {
    lassign $entry master level
    if {![dict exists $cluster $role]} {
      lappend faults "$role missing"
      continue
    }
    set inst [dict get $cluster $role]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$role is [[$inst getMaster] getName]"
      continue
    }
    if {$level eq "-"} {
      continue
    }
    set tie NULL
    if {[dict exists $cluster tie_$level]} {
      set tie_cell [dict get $cluster tie_$level]
      set tie [[$tie_cell findITerm [expr {$level eq "high" ? "H" : "L"}]] getNet]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isSequential]} {
        if {$pin eq "D" && ($tie eq "NULL" || [$iterm getNet] ne $tie)} {
          lappend faults "$role/D not tied"
        }
      } elseif {[$iterm isInputSignal] && ($tie eq "NULL" || [$iterm getNet] ne $tie)} {
        lappend faults "$role/$pin not tied"
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        lappend faults "$role/$pin in use"
      }
    }
  }
  if {[llength $faults] > 0} {
    lappend incomplete "[cluster_name $number]: [join $faults {, }]"
    continue
  }
  set sum_x 0
  set sum_y 0
  dict for {role inst} $cluster {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend clusters [list $number [expr {$sum_x / [dict size $cluster]}] [expr {$sum_y / [dict size $cluster]}]]
}
puts "Rehearsal: [llength $clusters] complete clusters of [dict size $members]"
foreach text $incomplete {
  puts "  incomplete $text"
}
if {[llength $clusters] == 0} {
  error "rehearsal: no complete spare cluster in $start_db"
}

# Buffers that may be rebuilt
# The second spare inverter (INVx2) takes over the buffer's loads, so the buffer may drive no more than x2.
# Setup slack must be at least 91 ps, the tenth of the 909 ps period that the plan keeps for the kit update,
# since the pair is slower than the buffer by its second stage and by the detour to the cluster. Hold slack
# must be at least 20 ps. The pair is a stage longer than the buffer and can be faster only where its
# stages drive a load better, by a few ps at FF, so 20 ps keeps the release's +5 ps with room. Both bounds
# are the worst over the two corners, which is SS for setup and FF for hold.
set setup_bound 91.0
set hold_bound 20.0
set reasons [dict create]
set eligible {}
proc reject {reason} {
  dict incr ::reasons $reason
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    reject "spare cell"
    continue
  }
  if {![string match BUFx2_* $master]} {
    reject "drive above x2"
    continue
  }
  if {[$inst isDoNotTouch]} {
    reject "dont_touch"
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    reject "in a feedthrough fence"
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} {
    reject "not between two signal nets"
    continue
  }
  if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
    reject "port buffer"
    continue
  }
  if {[get_property [get_pins $name/A] clocks] ne {}} {
    reject "clock net"
    continue
  }
  set scan_load 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SI SE}} {
      set scan_load 1
    }
  }
  if {$scan_load} {
    reject "drives a scan input"
    continue
  }
  set setup [get_property [get_pins $name/Y] slack_max]
  set hold [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    reject "no timed path"
    continue
  }
  if {$setup < $setup_bound} {
    reject "setup slack under $setup_bound ps"
    continue
  }
  if {$hold < $hold_bound} {
    reject "hold slack under $hold_bound ps"
    continue
  }

  lassign [centre $inst] x y
  set nearest {}
  foreach cluster $clusters {
    lassign $cluster number cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $number $distance]
    }
  }
  set loads [expr {[llength [$output getITerms]] - 1}]
  lappend eligible [list $name $master [lindex $nearest 0] [lindex $nearest 1] $setup $hold $loads]
}

puts "Rehearsal: buffers set aside"
dict for {reason count} $reasons {
  puts [format "  %-32s %6d" $reason $count]
}
puts "Rehearsal: [llength $eligible] buffers within the bounds (setup at least $setup_bound ps, hold at least $hold_bound ps)"
if {[llength $eligible] == 0} {
  error "rehearsal: no buffer within the bounds"
}

# Nearest to a complete cluster, the larger setup slack first where two are as near
set eligible [lsort -real -decreasing -index 4 $eligible]
set eligible [lsort -integer -index 3 $eligible]
puts "Rehearsal: the nearest five (distance from the buffer's centre to the cluster's, Manhattan)"
puts [format "  %-30s %-20s %-9s %9s %9s %9s %6s" buffer cell cluster "dist (um)" "setup" "hold" loads]
foreach entry [lrange $eligible 0 4] {
  lassign $entry name master number distance setup hold loads
  puts [format "  %-30s %-20s %-9s %9s %9.1f %9.1f %6d" $name $master [cluster_name $number] [microns $distance] \
    $setup $hold $loads]
}

lassign [lindex $eligible 0] buffer master number distance setup hold loads
set input [[[$block findInst $buffer] findITerm A] getNet]
set output [[[$block findInst $buffer] findITerm Y] getNet]
set first [spare_name $number inverter_0]
set second [spare_name $number inverter_1]
set pair_net [spare_name $number inverter_pair]

puts "Rehearsal: chose $buffer ($master, $loads [expr {$loads == 1 ? "load" : "loads"}]) on [$input getName] to [$output getName]"
puts "Rehearsal: [microns $distance] um from cluster [cluster_name $number], the nearest complete one; no buffer within the bounds is nearer to any"
puts "Rehearsal: setup slack through $buffer/Y [through_slack $buffer/Y slow max] ps (SS), hold slack [through_slack $buffer/Y fast min] ps (FF)"
report_checks -through [get_pins $buffer/Y] -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -through [get_pins $buffer/Y] -path_delay min -corner fast -fields {slew capacitance fanout}

# Change list
# The buffer's input stays on its net and its output is left open. The first inverter takes the buffer's
# input, the second drives the buffer's loads, and both inputs leave their tie net.
set change_file $::env(METAL_REHEARSAL)
set channel [open $change_file.new w]
puts $channel "# Generated by metal/rehearsal.tcl from $start_db"
puts $channel "# $buffer ($master) rebuilt from $first and $second, [microns $distance] um away"
puts $channel "net $pair_net"
puts $channel "$first/A [$input getName]"
puts $channel "$first/Y $pair_net"
puts $channel "$second/A $pair_net"
puts $channel "$buffer/Y -"
puts $channel "$second/Y [$output getName]"
close $channel
file rename -force $change_file.new $change_file
puts "Rehearsal: change list written to $change_file"
