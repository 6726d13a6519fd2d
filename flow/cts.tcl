# Clock trees, SRAM clock taps and timing repair at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
read_db $build_dir/4_place.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/settings.tcl

# Port buffers
source $flow_dir/port_buffers.tcl

# SRAM clock pins off the clock net
# The tree builder would balance the ten SRAMs as one group of their own, far from the flops that
# feed them. Their clock pins are disconnected here and tapped from the register tree below.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "Clock pins of [dict size $macro_clock_pins] SRAMs set aside"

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

proc macro_latency {inst} {
  set latest {}
  foreach iterm [dict get $::macro_clock_pins $inst] {
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# SRAM clock taps
# Each SRAM gets a buffer beside its clock pins, fed from the tree net whose arrival puts the pins
# 50 ps ahead of the flops that drive the SRAM. That lead covers the SRAMs' 50 ps input hold without
# delay cells, and the read paths gain it too. A second pass corrects the guess of wire and buffer
# delay by what the first one measured.
set lead 50.0
set guessed_delay 40.0
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_targets [dict create]
set macro_taps [dict create]
dict for {inst pins} $macro_clock_pins {
  set sources {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] -startpoints_only] {
    if {[get_property $start is_register_clock] && [get_property $start instance] ne [get_cells [$inst getName]]} {
      lappend sources [get_property $start arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$sources] / [llength $sources] - $lead}]
  dict set macro_targets $inst $target

  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - round(3.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + round(3.0 * $dbu)}]
  }
  set name [string map {. _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $tap_master ${name}_buffer]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set macro_taps $inst [list $buffer $x $pin_y [llength $sources]]
}

set best_taps [dict create]
foreach pass {1 2 3} {
  dict for {inst tap} $macro_taps {
    lassign $tap buffer x y
    set input [$buffer findITerm A]
    set target [dict get $macro_targets $inst]
    set delay $guessed_delay
    if {[$input getNet] ne "NULL"} {
      set latency [macro_latency $inst]
      set miss [expr {abs($latency - $target)}]
      if {![dict exists $best_taps $inst] || $miss < [lindex [dict get $best_taps $inst] 1]} {
        dict set best_taps $inst [list [$input getNet] $miss]
      }
      set delay [expr {$latency - [net_arrival [$input getNet]]}]
      $input disconnect
    }
    set best {}
    foreach entry $tap_nets {
      lassign $entry net arrival
      set distance [pin_distance $net $x $y]
      if {$distance eq {} || $distance > round(40.0 * $dbu)} {
        continue
      }
      set miss [expr {abs($arrival + $delay - $target)}]
      if {$best eq {} || $miss < [lindex $best 1]} {
        set best [list $net $miss]
      }
    }
    if {$best eq {}} {
      error "cts: no tree net within 40 um of [$inst getName]"
    }
    $input connect [lindex $best 0]
  }
  estimate_parasitics -placement
}

# The best of the three passes stays for each SRAM.
dict for {inst tap} $macro_taps {
  set input [[lindex $tap 0] findITerm A]
  set miss [expr {abs([macro_latency $inst] - [dict get $macro_targets $inst])}]
  lassign [dict get $best_taps $inst] net best_miss
  if {$best_miss < $miss} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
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

proc report_macro_taps {} {
  puts [format "%-34s %9s %9s %9s %9s" SRAM drivers target latency lead]
  dict for {inst tap} $::macro_taps {
    set target [dict get $::macro_targets $inst]
    set latency [macro_latency $inst]
    puts [format "%-34s %9d %9.1f %9.1f %9.1f" [$inst getName] [lindex $tap 3] $target $latency \
      [expr {$target + $::lead - $latency}]]
  }
}
report_macro_taps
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
report_macro_taps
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

write_db $build_dir/5_cts.odb
