# Revision B clock trees: SRAM group taps built before the tree, then repair at the slow and fast corners

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
read_db $build_dir/4_place.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/settings.tcl

# Port buffers
source $flow_dir/port_buffers.tcl

# SRAM groups
# The macros whose clock pins lie within 20 um of each other form a group: the bitmap pair of each snoop
# port, the west and east copy buffer pairs, the metadata macro and the descriptor macro.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_clock_pins $iterm
    }
  }
}

set macro_groups {}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set joined 0
  for {set index 0} {$index < [llength $macro_groups]} {incr index} {
    lassign [lindex $macro_groups $index] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) < round(20.0 * $dbu)} {
      lset macro_groups $index 2 [concat $members [list $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend macro_groups [list $x $y [list $iterm]]
  }
}

# Group taps
# Each group gets a buffer at the middle of its clock pins, which it alone drives. The tree builder treats
# the buffer's input as an ordinary sink, with the buffer and its wires behind it, and builds a branch to it
# like to the registers. The buffer is kept from the builder, which would otherwise copy it and share the
# pins out among the copies.
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set macro_taps {}
foreach group $macro_groups {
  set members [lindex $group 2]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set macro [[lindex $members 0] getInst]
  set name [regsub {_u_macro$} [string map {. _} [$macro getName]] {}]_tap
  set buffer [odb::dbInst_create $block $tap_master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  $buffer setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend macro_taps $buffer $members
  puts [format "Tap %-28s %d clock pins at %.1f %.1f um" $name [llength $members] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# Spare register clock pins off the clock net
source $flow_dir/spare_clock_pins.tcl

# Trees
# Clock wires are priced on M5, where the trunks run. The skew bound keeps the tree builder from
# spending skew on data paths, since the port budgets count from the mean arrival.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_slew 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lite_clk behind the clk tree
source $flow_dir/lite_clk_delay.tcl

# Ungated tree nets and spare register taps
source $flow_dir/spare_clock_taps.tcl
global_connect

# Group taps up their branch
# The builder delivers the clock to each group at the time of its registers, so each tap is moved up its
# own branch, to the buffer whose output puts the macros' clock pins the planned lead ahead of the earliest
# register that drives them at the slow corner, or more where the branch has no buffer in between. The lead
# keeps the macros' 50 ps input hold from taking hold cells at the fast corner, where it shrinks to about
# half. Leaf buffers of the branch that are left without a load are removed. A second pass corrects the
# wire delay that the move changed.
#
# Where the earliest driver at the fast corner sits on another branch than at the slow one, the lead there
# can shrink to a quarter, and the next buffer up a branch adds 60 to 130 ps, so that a tap that leads too
# little at its leaf leads its macros' outputs into hold misses one level up. A revision may therefore set
# macro_fast_lead and macro_fast_lead_max. The tap then goes to the ungated tree net within macro_fast_reach
# whose arrival puts the lead at the fast corner nearest the middle of that window, with the lead at the slow
# corner still met, or up its branch as above where no net does. A buffer of the tap's kind at that net's
# nearest pin drives the wire to the tap, so that the net keeps its load and its other sinks their clock. A
# tap moved so stays on its net in the second pass.
set macro_lead 55.0

proc tap_arrival {members} {
  set latest {}
  foreach iterm $members {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc first_driver_arrival {members} {
  set first {}
  foreach iterm $members {
    set cell [get_cells [[$iterm getInst] getName]]
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
      if {[get_property $start is_register_clock] && [get_property $start instance] ne $cell} {
        set arrival [get_property $start arrival_max_rise]
        if {$first eq {} || $arrival < $first} {
          set first $arrival
        }
      }
    }
  }
  return $first
}

proc tap_early {members} {
  set latest {}
  foreach iterm $members {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc first_driver_early {members} {
  set first {}
  foreach iterm $members {
    set cell [get_cells [[$iterm getInst] getName]]
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
      if {[get_property $start is_register_clock] && [get_property $start instance] ne $cell} {
        set arrival [get_property $start arrival_min_rise]
        if {$first eq {} || $arrival < $first} {
          set first $arrival
        }
      }
    }
  }
  return $first
}

proc net_early {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
    }
  }
  return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_min_rise]
}

proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found && ($best eq {} || abs($pin_x - $x) + abs($pin_y - $y) < [lindex $best 2])} {
      set best [list $pin_x $pin_y [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    }
  }
  return [lrange $best 0 1]
}

proc window_net {buffer members net target delay} {
  set fast_delay [expr {[tap_early $members] - [net_early $net]}]
  set fast_driver [first_driver_early $members]
  set middle [expr {($::macro_fast_lead + $::macro_fast_lead_max) / 2.0}]
  lassign [[$buffer findITerm A] getAvgXY] found x y
  set best [list $net {}]
  foreach name $::tree_net_names {
    set candidate [$::block findNet $name]
    if {$candidate eq "NULL" || [pin_distance $candidate $x $y] > $::macro_fast_reach * $::dbu} {
      continue
    }
    set fast_lead [expr {$fast_driver - [net_early $candidate] - $fast_delay}]
    if {[net_arrival $candidate] + $delay > $target || $fast_lead < $::macro_fast_lead
        || $fast_lead > $::macro_fast_lead_max} {
      continue
    }
    set score [expr {abs($fast_lead - $middle)}]
    if {[lindex $best 1] eq {} || $score < [lindex $best 1]} {
      set best [list $candidate $score $fast_lead [nearest_pin $candidate $x $y]]
    }
  }
  if {[lindex $best 1] ne {}} {
    puts [format "Tap %-28s on %s, lead %.1f ps at FF" [$buffer getName] [[lindex $best 0] getName] [lindex $best 2]]
  }
  return $best
}

proc net_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc branch_nets {net} {
  set nets [list $net]
  while {[set buffer [net_buffer $net]] ne {}} {
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
  }
  return $nets
}

proc remove_idle_buffers {net} {
  while {[set buffer [net_buffer $net]] ne {} && [llength [$net getITerms]] == 1} {
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# The tree's nets above the taps. Moves remove idle buffers and their nets, so they are found again by name.
set tap_buffers {}
foreach {buffer members} $macro_taps {
  lappend tap_buffers [$buffer getName]
}
set tree_net_names {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_net_names [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
        && [lsearch -exact $tap_buffers [$inst getName]] < 0 && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set fast_moved {}
foreach pass {1 2} {
  foreach {buffer members} $macro_taps {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set target [expr {[first_driver_arrival $members] - $macro_lead}]
    set delay [expr {[tap_arrival $members] - [net_arrival $net]}]
    set best {}
    if {[info exists macro_fast_lead] && $pass == 1} {
      set best [window_net $buffer $members $net $target $delay]
    } elseif {[info exists macro_fast_lead] && [lsearch -exact $fast_moved [$buffer getName]] >= 0} {
      continue
    }
    if {[lindex $best 1] ne {}} {
      lappend fast_moved [$buffer getName]
    }
    if {[lindex $best 1] eq {}} {
      set best {}
      foreach candidate [branch_nets $net] {
        set miss [expr {[net_arrival $candidate] + $delay - $target}]
        if {$best eq {} || ($miss <= 0.0 && ([lindex $best 1] > 0.0 || $miss > [lindex $best 1]))} {
          set best [list $candidate $miss]
        }
      }
    }
    if {[lindex $best 0] ne $net && [lindex $best 3] ne {}} {
      set feed [odb::dbInst_create $block $tap_master [$buffer getName]_feed]
      set feed_net [odb::dbNet_create $block [$buffer getName]_feed_clock]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect [lindex $best 0]
      [$feed findITerm Y] connect $feed_net
      lassign [lindex $best 3] feed_x feed_y
      $feed setLocation $feed_x $feed_y
      $feed setPlacementStatus PLACED
      $feed setDoNotTouch 1
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect $feed_net
      $buffer setDoNotTouch 1
      remove_idle_buffers $net
    } elseif {[lindex $best 0] ne $net} {
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect [lindex $best 0]
      $buffer setDoNotTouch 1
      remove_idle_buffers $net
    }
  }
  estimate_parasitics -placement
}
foreach {buffer members} $macro_taps {
  puts [format "Tap %-28s clock %.1f ps, earliest driver %.1f ps at SS" [$buffer getName] \
    [tap_arrival $members] [first_driver_arrival $members]]
  if {[info exists macro_fast_lead]} {
    puts [format "Tap %-28s clock %.1f ps, earliest driver %.1f ps at FF (early arrivals)" [$buffer getName] \
      [tap_early $members] [first_driver_early $members]]
  }
}
global_connect

# Scan chains along the tree
source $flow_dir/restitch.tcl
estimate_parasitics -placement

# Spare registers are clocked and chained now, and are kept from repair like the other spares. Their pins
# cannot be reconnected after this.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lead of each SRAM over the registers that drive it, at the slow corner over their mean and over the
# earliest, and at the fast corner from the earliest driver's early arrival, with the hold cells in its
# input cones. With both corners loaded, late arrivals are the slow corner's and early ones the fast one's.
proc macro_leads {} {
  set rows {}
  foreach {buffer members} $::macro_taps {
    foreach iterm $members {
      if {[[$iterm getMTerm] getName] eq "rclk"} {
        continue
      }
      set name [[$iterm getInst] getName]
      set cell [get_cells $name]
      set clock_pin [get_pins $name/[[$iterm getMTerm] getName]]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set late {}
      set earliest {}
      foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock] && [get_property $start instance] ne $cell} {
          lappend late [get_property $start arrival_max_rise]
          set early [get_property $start arrival_min_rise]
          if {$earliest eq {} || $early < [lindex $earliest 1]} {
            set earliest [list [get_full_name $start] $early]
          }
        }
      }
      set hold_cells 0
      foreach fanin [get_fanin -to $inputs -only_cells] {
        set fanin_inst [$::block findInst [get_full_name $fanin]]
        if {$fanin_inst ne "NULL" && ([regexp {^hold[0-9]+$} [$fanin_inst getName]] ||
            [string match HB* [[$fanin_inst getMaster] getName]])} {
          incr hold_cells
        }
      }
      set clock_late [get_property $clock_pin arrival_max_rise]
      set clock_early [get_property $clock_pin arrival_min_rise]
      lappend rows [list [regsub {\.u_macro$} $name {}] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $clock_late}] \
        [expr {[tcl::mathfunc::min {*}$late] - $clock_late}] [expr {[lindex $earliest 1] - $clock_early}] \
        $hold_cells [llength $late] [lindex $earliest 0]]
    }
  }
  return $rows
}

proc report_macro_leads {} {
  set total 0
  set worst {}
  puts [format "%-22s %8s %8s %8s %6s %7s  %s" SRAM "lead SS" "first SS" "first FF" cells drivers "earliest driver"]
  foreach row [macro_leads] {
    puts [format "%-22s %8.1f %8.1f %8.1f %6d %7d  %s" {*}$row]
    incr total [lindex $row 4]
    if {$worst eq {} || [lindex $row 4] > [lindex $worst 1]} {
      set worst [list [lindex $row 0] [lindex $row 4] [lindex $row 3] [lindex $row 6]]
    }
  }
  puts "Hold cells on SRAM inputs: $total"
  return [list $total {*}$worst]
}

report_macro_leads
report_clock_latency
report_clock_skew
puts "Tree: setup slack [corner_slack slow max] (slow), hold slack [corner_slack fast min] (fast), [corner_slack slow min] (slow)"

# Repair at both corners
# The hold margin covers the difference between these estimates and extracted wires at the fast corner.
repair_design
repair_timing -setup -setup_margin 10
repair_hold -setup_margin 10 -hold_margin 5
detailed_placement
check_placement -verbose

# Timing after the tree
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -fields {slew capacitance fanout}
report_tns
report_tns -min
puts "After repair: setup slack [corner_slack slow max] (slow), [corner_slack fast max] (fast); hold slack [corner_slack fast min] (fast), [corner_slack slow min] (slow)"
report_design_area

# The stage stops where the SRAM inputs took more than 40 hold cells in all, naming the macro with the most.
lassign [report_macro_leads] macro_hold_cells worst_macro worst_cells worst_lead worst_driver
if {$macro_hold_cells > 40} {
  write_db $build_dir/5_cts_stopped.odb
  error [format "cts: %d hold cells on SRAM inputs, over 40; %s takes %d, with a lead of %.1f ps at FF over its earliest driver %s" \
    $macro_hold_cells $worst_macro $worst_cells $worst_lead $worst_driver]
}

write_db $build_dir/5_cts.odb
