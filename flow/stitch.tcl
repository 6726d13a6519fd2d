# Scan chains stitched by location after global placement

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_3_spares.odb

set db [ord::get_db]

source [file join [file dirname [file normalize [info script]]] scan_registers.tcl]

# Order
# The clk registers are cut into 15 columns of equal count from west to east. Each chain runs
# down the west half of its column and back up the east half, so that it starts and ends near
# the north edge, where its scan ports are.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc with_centres {insts} {
  set entries {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend entries [list $inst $x $y]
  }
  return $entries
}

proc u_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $entries $half end]]
  set order {}
  foreach entry [concat $down $up] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set chains [dict create]
set core_entries [lsort -integer -index 1 [with_centres $core_flops]]
set core_count [llength $core_entries]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $core_count / 15}]
  set last [expr {($chain + 1) * $core_count / 15 - 1}]
  dict set chains $chain [u_order [lrange $core_entries $first $last]]
}
dict set chains 15 [u_order [with_centres $lite_flops]]

# Stitching
# SI of each register takes the QN net of the one before, the first takes scan_in, and scan_out
# is driven through a buffer from the last register's QN, since that net may also be a port's.
# The tie cell that held scan_out low in the netlist goes.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {chain order} $chains {
  set order [without_first_stage_last $chain $order]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $scan_out_net
  lassign [centre $last] x y
  $buffer setLocation $x [expr {[[$last getBBox] yMin]}]
  $buffer setPlacementStatus PLACED

  puts [format "Stitch: chain %2d  %5d registers  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
}

global_connect

write_db $build_dir/3_4_stitch.odb
