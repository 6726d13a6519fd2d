# Scan chains stitched again along the built clock tree, before hold repair
# Sourced by the clock tree stage once the trees and the SRAM taps stand and clocks are propagated.
# Neighbours on one leaf net share their whole clock path, so the pessimism removal takes back all of
# its derate and such a hop needs no hold cell. Walking the tree depth first keeps the leaves of one
# branch together, and taking the later branch first keeps a capture clock from trailing its launch.

source [file join [file dirname [file normalize [info script]]] scan_registers.tcl]

# Clock arrival at each scan register
set scan_arrival [dict create]
foreach inst [concat $core_flops $lite_flops] {
  set pin [get_pins [$inst getName]/CLK]
  dict set scan_arrival $inst [get_property $pin arrival_max_rise]
}

# Tree below a net: the scan registers on it, and the nets behind the buffers and gates it drives
proc tree_children {net} {
  set registers {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $::scan_arrival $inst] && $pin eq "CLK"} {
      lappend registers $inst
    } elseif {$pin in {A CLK} && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $registers $nets]
}

set registers_below [dict create]
proc registers_below {net} {
  if {[dict exists $::registers_below $net]} {
    return [dict get $::registers_below $net]
  }
  lassign [tree_children $net] registers nets
  foreach child $nets {
    set registers [concat $registers [registers_below $child]]
  }
  dict set ::registers_below $net $registers
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [dict get $::scan_arrival $inst]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The registers of one leaf net go nearest first from where the chain stands.
set cursor {}
proc nearest_first {registers} {
  set order {}
  while {[llength $registers] > 0} {
    set best 0
    if {$::cursor ne {}} {
      lassign $::cursor x y
      set best_distance {}
      set index 0
      foreach inst $registers {
        lassign [centre_of $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
    }
    set inst [lindex $registers $best]
    set registers [lreplace $registers $best $best]
    lappend order $inst
    set ::cursor [centre_of $inst]
  }
  return $order
}

# Depth first, the later of the registers on a net and each branch below it first
proc tree_order {net} {
  lassign [tree_children $net] registers nets
  set items {}
  if {[llength $registers] > 0} {
    lappend items [list leaf $registers [mean_arrival $registers]]
  }
  foreach child $nets {
    set below [registers_below $child]
    if {[llength $below] > 0} {
      lappend items [list branch $child [mean_arrival $below]]
    }
  }
  set order {}
  foreach item [lsort -real -decreasing -index 2 $items] {
    lassign $item kind object
    if {$kind eq "leaf"} {
      set order [concat $order [nearest_first $object]]
    } else {
      set order [concat $order [tree_order $object]]
    }
  }
  return $order
}

set core_order [tree_order [[$block findBTerm clk] getNet]]
set lite_order [tree_order [[$block findBTerm lite_clk] getNet]]
if {[llength $core_order] != [llength $core_flops] || [llength $lite_order] != [llength $lite_flops]} {
  error "restitch: the trees reach [llength $core_order] and [llength $lite_order] scan registers, not\
    [llength $core_flops] and [llength $lite_flops]"
}

# Chains
# The clk order is cut into 15 runs of equal count, which go to chains 0 to 14 from west to east, as
# their ports stand on the north edge. Chain 15 keeps the lite_clk registers.
set core_count [llength $core_order]
set runs {}
for {set run 0} {$run < 15} {incr run} {
  set members [lrange $core_order [expr {$run * $core_count / 15}] [expr {($run + 1) * $core_count / 15 - 1}]]
  set sum 0
  foreach inst $members {
    set sum [expr {$sum + [lindex [centre_of $inst] 0]}]
  }
  lappend runs [list $members [expr {$sum / [llength $members]}]]
}
set chains [dict create]
set chain 0
foreach run [lsort -real -index 1 $runs] {
  dict set chains $chain [lindex $run 0]
  incr chain
}
dict set chains 15 $lite_order

# Old scan wiring
# Each chain starts behind the buffer on its scan_in port and ends at its scan_out buffer. Every SI pin
# is freed, and the buffers that served only SI pins go with their nets.
set chain_heads [dict create]
set chain_tails [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set loads {}
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set tail [$block findInst "scan_out_buffer_$chain"]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]] || $tail eq "NULL"} {
    error "restitch: chain $chain has no single buffer on scan_in or no scan_out buffer"
  }
  dict set chain_heads $chain [[[lindex $loads 0] findITerm Y] getNet]
  dict set chain_tails $chain [$tail findITerm A]
}

foreach inst [concat $core_flops $lite_flops] {
  [$inst findITerm SI] disconnect
}
foreach iterm [dict values $chain_tails] {
  $iterm disconnect
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set head_nets [dict values $chain_heads]
set removed 0
set pending [$block getNets]
while {[llength $pending] > 0} {
  set next {}
  foreach net $pending {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [has_loads $net] || $net in $head_nets} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] \
          && ![string match scan_out_buffer_* [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input ne "NULL"} {
          lappend next $input
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set pending $next
}
puts "Restitch: $removed buffers that served only scan inputs removed"

# Stitching
dict for {chain order} $chains {
  set order [without_first_stage_last $chain $order]
  set previous_net [dict get $chain_heads $chain]
  set later 0
  set previous {}
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous_net
    }
    if {$previous ne {} && [dict get $scan_arrival $inst] > [dict get $scan_arrival $previous]} {
      incr later
    }
    set previous $inst
  }
  [dict get $chain_tails $chain] connect $previous_net
  puts [format "Restitch: chain %2d  %5d registers  %5d hops to a later clock  first %s  last %s" $chain \
    [llength $order] $later [[lindex $order 0] getName] [[lindex $order end] getName]]
}
