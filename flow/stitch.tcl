# Scan chains stitched by location after global placement

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_2_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Clock domain
# A register's clock is traced back through clock gates and buffers to its port.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return {}
    }
    set net [$clock_pin getNet]
  }
  return {}
}

set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk { lappend core_flops $inst }
    lite_clk { lappend lite_flops $inst }
    default { error "stitch: [$inst getName] is clocked from '$port'" }
  }
}
puts "Stitch: [llength $core_flops] scan registers on clk, [llength $lite_flops] on lite_clk"

# Synchronizer first stages
# No chain ends on one, so that scan_out never shows a stage that can go metastable. Every
# synchronizer is a pme_sync, whose first register is stage1_q under a path naming a sync.
# Besides those, a register fed straight from an input port or from the other clock domain,
# whose output goes only to the D pin of one register, is taken for one too.
proc domain_of {inst} {
  global domain
  if {[dict exists $domain [$inst getName]]} {
    return [dict get $domain [$inst getName]]
  }
  return {}
}

set domain [dict create]
foreach inst $core_flops {
  dict set domain [$inst getName] clk
}
foreach inst $lite_flops {
  dict set domain [$inst getName] lite_clk
}

proc may_be_first_stage {inst} {
  if {[string match *sync*stage1_q* [$inst getName]]} {
    return 1
  }
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$data_net eq "NULL" || $output_net eq "NULL"} {
    return 0
  }
  lassign [driver_of $data_net] kind driver
  if {$kind eq "pin"} {
    set source [domain_of [$driver getInst]]
    if {$source eq {} || $source eq [domain_of $inst]} {
      return 0
    }
  } elseif {$kind ne "port"} {
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" \
    && [[[lindex $loads 0] getMTerm] getName] eq "D" && [llength [$output_net getBTerms]] == 0}]
}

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
  if {[may_be_first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![may_be_first_stage [lindex $order $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "stitch: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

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

write_db $build_dir/3_3_stitch.odb
