# Scan registers by clock domain, and the synchronizer first stages that no chain may end on
# Sourced after a database is read, by the stitch after global placement and by the one after the tree.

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
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" \
    && [[[lindex $loads 0] getMTerm] getName] eq "D" && [llength [$output_net getBTerms]] == 0}]
}

# The last register that may not be a first stage moves to the end of the chain.
proc without_first_stage_last {chain order} {
  if {![may_be_first_stage [lindex $order end]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![may_be_first_stage [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "stitch: chain $chain holds only synchronizer first stages"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}
