# Clock arrival at the registers of each port group, and insertion delay of each clock, at the slow and fast corners

source flow/corners.tcl
read_db $::env(STAGE_DB)
source flow/settings.tcl
set block [ord::get_db_block]

# Tree
# A clock whose port still drives cells other than buffers and inverters has no tree yet, and is left ideal.
set clock_ports {clk lite_clk}
set untreed {}
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend untreed $port
      break
    }
  }
}
set ::clock_tree_built [expr {[llength $untreed] == 0}]
read_sdc $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics: extracted where the database is routed, else estimated from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Registers
# SRAMs are left out: the tree clocks them ahead of their flops on purpose, as sign-off's mean does.
set corners [lmap scene [sta::scenes] { $scene name }]
set register_clock [dict create]
set clock_registers [dict create]
set sram_count 0
foreach clock $clock_ports {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[[[$block findInst $name] getMaster] isBlock]} {
      incr sram_count
      continue
    }
    dict set register_clock $name [list $clock $pin]
    dict lappend clock_registers $clock $name
  }
}

# Arrival of the rising edge at each register, midway between early and late
set arrival [dict create]
if {$::clock_tree_built} {
  dict for {name entry} $register_clock {
    lassign $entry clock pin
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] ($corner): $text"
      }
      dict set arrival $name $corner [expr {($early + $late) / 2.0}]
    }
  }
}

proc statistics {names corner} {
  set times [lmap name $names { dict get $::arrival $name $corner }]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  list $least [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most
}

# Insertion delay
puts [format "\n%-10s %-6s %9s %8s %8s %8s" clock corner registers min mean max]
set clock_mean [dict create]
foreach clock $clock_ports {
  foreach corner $corners {
    set count [llength [dict get $clock_registers $clock]]
    if {!$::clock_tree_built} {
      puts [format "%-10s %-6s %9d %8s %8s %8s" $clock $corner $count ideal ideal ideal]
      continue
    }
    lassign [statistics [dict get $clock_registers $clock] $corner] least mean most
    dict set clock_mean $clock $corner $mean
    puts [format "%-10s %-6s %9d %8.1f %8.1f %8.1f" $clock $corner $count $least $mean $most]
  }
}
puts "[expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}], times in ps;\
  $sram_count SRAM clock pins left out"

# Port groups
set groups {
  "snoop"                 {snoop*}
  "remap"                 {remap_*}
  "AXI4 AR"               {m_axi_ar*}
  "AXI4 AW"               {m_axi_aw*}
  "AXI4 W"                {m_axi_w*}
  "AXI4 B"                {m_axi_b*}
  "AXI4 R"                {m_axi_r*}
  "AXI4-Lite"             {s_axil_* irq}
  "feedthrough stage 1"   {ft_in*}
  "feedthrough stage 2"   {ft_out*}
}

# The bound is the tighter of 5% of the period and 30 ps, so that a group within it passes either reading
# of the specification's limit.
puts [format "\n%-20s %-9s %-6s %5s %8s %8s %8s %7s %8s %8s %6s  %s" group clock corner regs min mean max skew \
  "mean off" "worst off" bound verdict]
set failures 0
foreach {group patterns} $groups {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only]
  }
  set by_clock [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $name]} {
      dict set by_clock [lindex [dict get $register_clock $name] 0] $name 1
    }
  }
  if {![dict size $by_clock]} {
    puts [format "%-20s no registers found" $group]
    incr failures
    continue
  }
  dict for {clock members} $by_clock {
    set names [dict keys $members]
    set period [get_property [get_clocks $clock] period]
    set bound [expr {min(0.05 * $period, 30.0)}]
    foreach corner $corners {
      if {!$::clock_tree_built} {
        puts [format "%-20s %-9s %-6s %5d %8s" $group $clock $corner [llength $names] ideal]
        continue
      }
      lassign [statistics $names $corner] least mean most
      set centre [dict get $clock_mean $clock $corner]
      set worst [expr {max(abs($least - $centre), abs($most - $centre))}]
      set verdict pass
      if {$worst > $bound} {
        set verdict FAIL
        incr failures
      }
      puts [format "%-20s %-9s %-6s %5d %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f %6.1f  %s" $group $clock $corner \
        [llength $names] $least $mean $most [expr {$most - $least}] [expr {$mean - $centre}] $worst $bound $verdict]
    }
  }
}

# verdict
puts ""
if {!$::clock_tree_built} {
  puts "SKEW NOT MEASURED: no clock tree on [join $untreed { and }] in $::env(STAGE_DB)"
  exit 1
}
if {$failures} {
  puts "SKEW FAIL: $failures group and corner rows beyond the bound"
  exit 1
}
puts "SKEW PASS: every port group within the bound of its clock's mean"
