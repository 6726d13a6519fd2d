# Hold slack of a routed layout by endpoint class, and clock skew and hold buffers between scan neighbours

set problems {}
proc problem {text} {
  lappend ::problems $text
}

proc verdict {} {
  puts ""
  foreach text $::problems {
    puts "problem: $text"
  }
  if {[llength $::problems] == 0} {
    puts "HOLD SLACK PASS: every chain traced with its register count, no required class empty"
    exit 0
  }
  set more [expr {[llength $::problems] > 1 ? " (and [expr {[llength $::problems] - 1}] more above)" : ""}]
  puts "HOLD SLACK FAIL: [lindex $::problems 0]$more"
  exit 1
}

# Database and parasitics
set database $::env(STAGE_DB)
set spef [file rootname $database].spef
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  set spef $::env(HOLD_SPEF)
}
foreach file [list $database $spef] {
  if {![file readable $file]} {
    problem "cannot read $file"
    verdict
  }
}

source flow/corners.tcl
if {[catch {read_db $database} message]} {
  problem "cannot read $database: $message"
  verdict
}
source flow/settings.tcl

# The parasitics are read as sign-off reads them. They come before the constraints, so that
# at_mean_arrival chooses their reference register with the wires loaded, and once more after them,
# because the output loads that the constraints set reach the timer only on the next read.
proc load_parasitics {} {
  if {[catch {read_spef $::spef} message]} {
    problem "cannot read $::spef: $message"
    verdict
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
load_parasitics

set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [get_full_name [sta::db_to_sta_inst $inst]] 1
  }
}

# Endpoint classes
# The rules are those of the hold buffer report, taken in the same order, on the worst hold path of each
# endpoint. SRAM outputs and the feedthrough stages count as register to register here.
source [file join [file dirname [file normalize [info script]]] port_groups.tcl]

proc endpoint_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
    return [list "input port" [port_group [get_full_name $start]]]
  }
  if {[get_property $end is_port]} {
    return [list "output port" -]
  }
  if {[dict exists $::macros [get_full_name [get_cells -of_objects $end]]]} {
    return [list "SRAM input" -]
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return [list "scan input" -]
  }
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  if {$start_clock ne $end_clock} {
    return [list "clock crossing" "$start_clock to $end_clock"]
  }
  return [list "register to register" -]
}

# Worst hold path of every endpoint at each corner
# The fast corner's paths also give the scan hops their slack, capture clock and pessimism removal.
set corners {fast slow}
set slacks [dict create]
set si_paths [dict create]
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    problem "no hold path at the $corner corner"
    continue
  }
  foreach path $paths {
    dict lappend slacks [list $corner {*}[endpoint_class $path]] [get_property $path slack]
    set end [get_property $path endpoint]
    if {$corner eq "fast" && ![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI"} {
      dict set si_paths [get_full_name $end] [list \
        [get_full_name [get_cells -of_objects [get_property $path startpoint]]] [get_property $path slack] \
        [expr {[$path target_clk_delay] * 1e12}] [expr {[$path crpr] * 1e12}]]
    }
  }
}

# Table of the classes
set rows [list [list "scan input" -]]
foreach group {ft_in m_axi snoop remap s_axil scan} {
  lappend rows [list "input port" $group]
}
lappend rows [list "SRAM input" -] [list "register to register" -] [list "clock crossing" "lite_clk to clk"] \
  [list "clock crossing" "clk to lite_clk"] [list "output port" -]
set required [lrange $rows 0 2]
foreach key [dict keys $slacks] {
  if {[lrange $key 1 end] ni $rows} {
    lappend rows [lrange $key 1 end]
  }
}

puts ""
puts "Hold slack by endpoint class in functional mode, in ps, of $database with $spef"
foreach corner $corners {
  puts ""
  puts [format "%-6s %-20s %-16s %9s %8s %7s %7s %7s %7s" corner class group endpoints worst "< 0" "< 5" "< 10" \
    "< 20"]
  foreach key $rows {
    set values {}
    if {[dict exists $slacks [list $corner {*}$key]]} {
      set values [dict get $slacks [list $corner {*}$key]]
    }
    if {[llength $values] == 0} {
      puts [format "%-6s %-20s %-16s %9d %8s" $corner {*}$key 0 -]
      if {$key in $required} {
        problem "no endpoint of class [join $key { }] at the $corner corner"
      }
      continue
    }
    set counts {}
    foreach margin {0 5 10 20} {
      set count 0
      foreach value $values {
        incr count [expr {$value < $margin}]
      }
      lappend counts $count
    }
    puts [format "%-6s %-20s %-16s %9d %8.2f %7d %7d %7d %7d" $corner {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] {*}$counts]
  }
}
puts ""
puts "Each endpoint is counted once, by its worst hold path at the corner. The last four columns count the"
puts "endpoints whose slack is under 0, 5, 10 and 20 ps."

# Scan registers and the length that the stitch gives each chain
# The clk registers are cut into chains balanced within one register, and the last chain holds lite_clk alone.
set scan_registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_registers [get_full_name [sta::db_to_sta_inst $inst]] $inst
  }
}
set domain [dict create]
foreach clock {clk lite_clk} {
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}
set domain_count [dict create clk 0 lite_clk 0]
dict for {name inst} $scan_registers {
  if {[dict exists $domain $name]} {
    dict incr domain_count [dict get $domain $name]
  } else {
    problem "scan register $name has no clock"
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count < 2} {
  problem "$chain_count scan_in ports"
  verdict
}
set core_chains [expr {$chain_count - 1}]
set core_count [dict get $domain_count clk]
set expected [dict create]
set shortest [expr {$core_count / $core_chains}]
set longest [expr {($core_count + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set expected $chain [lsort -unique [list $shortest $longest]]
}
dict set expected $core_chains [dict get $domain_count lite_clk]
set chain_clock [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chain_clock $chain [expr {$chain < $core_chains ? "clk" : "lite_clk"}]
}

# Trace
# From a net, buffers and inverters are followed to the SI pins and scan_out ports that it reaches, with the
# cells on the way to each. Inverters count because repair splits a register's fanout into inverter pairs,
# and an SI pin can sit behind such a pair among the functional loads.
proc scan_loads {net} {
  set found {}
  set seen [dict create]
  set pending [list [list $net {}]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net cells
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list register $inst $cells]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [concat $cells [list $inst]]]
          }
        }
      }
    }
  }
  return $found
}

proc sta_name {inst} {
  get_full_name [sta::db_to_sta_inst $inst]
}

set on_chain [dict create]
set hops {}
set traced [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  set count 0
  set fault {}
  while {$fault eq {}} {
    set source [expr {$previous eq {} ? "scan_in\[$chain\]" : "QN of [sta_name $previous]"}]
    if {$net eq "NULL"} {
      set fault "$source drives no net"
      break
    }
    set registers {}
    set ports {}
    foreach load [scan_loads $net] {
      lassign $load kind object cells
      if {$kind eq "register"} {
        lappend registers [list $object $cells]
      } else {
        lappend ports $object
      }
    }
    if {[llength $registers] == 0 && $ports eq [list "scan_out\[$chain\]"] && $previous ne {}} {
      break
    }
    if {[llength $registers] != 1 || [llength $ports] > 0} {
      set reached [concat [lmap entry $registers {format %s/SI [sta_name [lindex $entry 0]]}] $ports]
      if {[llength $reached] == 0} {
        set fault "$source reaches no SI pin and no scan_out port"
      } else {
        set fault "$source reaches [join $reached {, }]"
      }
      break
    }
    lassign [lindex $registers 0] next cells
    set name [sta_name $next]
    if {[dict exists $on_chain $name]} {
      set fault "$source reaches $name, which is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    if {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $chain_clock $chain]} {
      problem "chain $chain holds $name of [dict get $domain $name], not of [dict get $chain_clock $chain]"
    }
    incr count
    if {$previous ne {}} {
      set holds 0
      foreach cell $cells {
        incr holds [regexp {^hold[0-9]+$} [$cell getName]]
      }
      lappend hops [list $chain $previous $next $holds [llength $cells]]
    }
    set previous $next
    set net [[$next findITerm QN] getNet]
  }
  dict set traced $chain $count
  if {$fault ne {}} {
    problem "chain $chain broken after $count registers from scan_in: $fault"
  } elseif {$count ni [dict get $expected $chain]} {
    problem "chain $chain holds $count registers, the stitch gives it [join [dict get $expected $chain] { or }]"
  }
}
if {[dict size $on_chain] != [dict size $scan_registers]} {
  problem "[dict size $on_chain] of the [dict size $scan_registers] scan registers are on a traced chain"
}

# Clock arrival at a register's CLK pin at the fast corner, early and late
proc clock_arrival {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  list $early $late
}

# Hop figures as the timer sees them, with its derates and pessimism removal
set hop_figures {}
foreach hop $hops {
  lassign $hop chain launch capture
  set endpoint "[sta_name $capture]/SI"
  if {![dict exists $si_paths $endpoint]} {
    problem "no hold path to $endpoint at the fast corner"
    lappend hop_figures {}
    continue
  }
  lassign [dict get $si_paths $endpoint] start slack capture_late crpr
  if {$start ne [sta_name $launch]} {
    problem "the hold path to $endpoint starts at $start, not at [sta_name $launch]"
  }
  set launch_early [lindex [clock_arrival $launch] 0]
  lappend hop_figures [list $slack [expr {$capture_late + $crpr - $launch_early}] $crpr]
}

# Propagated arrival without derate, midway between early and late
# Early and late still differ by a few ps once the derates are unset, because the timer loads the early and
# the late wires with different coupling capacitance, so we take the middle.
unset_timing_derate
set nominal [dict create]
proc nominal_arrival {inst} {
  global nominal
  if {![dict exists $nominal $inst]} {
    lassign [clock_arrival $inst] early late
    dict set nominal $inst [expr {($early + $late) / 2.0}]
  }
  dict get $nominal $inst
}

# Hops
set hop_file [open $::env(HOLD_DIR)/scan_hops.tsv w]
puts $hop_file [join {chain hop launch capture same_leaf launch_ps capture_ps skew_ps timer_skew_ps crpr_ps slack_ps
  hold_buffers cells} \t]
set sums [dict create]
set hop_index [dict create]
foreach hop $hops figures $hop_figures {
  lassign $hop chain launch capture holds cells
  set same [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
  set launch_time [nominal_arrival $launch]
  set capture_time [nominal_arrival $capture]
  set skew [expr {$capture_time - $launch_time}]
  set bin [expr {$skew <= 0 ? "earlier" : $skew <= 5 ? "later 5" : $skew <= 15 ? "later 15" : "later more"}]
  foreach key [list $chain all] {
    dict update sums $key entry {
      dict incr entry hops
      dict incr entry "same leaf" $same
      dict incr entry $bin
      dict incr entry holds $holds
      dict incr entry "buffered hops" [expr {$holds > 0}]
      if {$skew > 0} {
        dict lappend entry "later skew" $skew
      }
      dict lappend entry skew $skew
      if {$figures ne {}} {
        dict lappend entry "timer skew" [lindex $figures 1]
        dict lappend entry slack [lindex $figures 0]
      }
    }
  }
  dict incr hop_index $chain
  set timer [expr {$figures eq {} ? {- - -} : [lmap value $figures {format %.2f $value}]}]
  puts $hop_file [join [list $chain [dict get $hop_index $chain] [sta_name $launch] [sta_name $capture] $same \
    [format %.2f $launch_time] [format %.2f $capture_time] [format %.2f $skew] [lindex $timer 1] [lindex $timer 2] \
    [lindex $timer 0] $holds $cells] \t]
}
close $hop_file

proc field {entry key {default 0}} {
  expr {[dict exists $entry $key] ? [dict get $entry $key] : $default}
}

proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc extreme {function values} {
  if {[llength $values] == 0} {
    return -
  }
  format %.2f [tcl::mathfunc::$function {*}$values]
}

puts ""
puts "Scan neighbours at the fast corner, in ps, of $database"
puts ""
puts [format "%-5s %9s %9s %6s %6s %6s %6s %6s %6s %7s %7s %7s %7s %7s %7s %8s" chain expected traced hops same \
  later later later "not" skew skew timer timer slack hold hops]
puts [format "%-5s %9s %9s %6s %6s %6s %6s %6s %6s %7s %7s %7s %7s %7s %7s %8s" "" registers registers "" leaf \
  0-5 5-15 ">15" later later worst mean worst worst buffers buffered]
set keys [concat [lsort -integer [dict keys $traced]] all]
foreach key $keys {
  set entry [expr {[dict exists $sums $key] ? [dict get $sums $key] : {}}]
  if {$key eq "all"} {
    set want [expr {$core_count + [dict get $domain_count lite_clk]}]
    set found [tcl::mathop::+ {*}[dict values $traced]]
  } else {
    set want [join [dict get $expected $key] /]
    set found [dict get $traced $key]
  }
  puts [format "%-5s %9s %9d %6d %6d %6d %6d %6d %6d %7s %7s %7s %7s %7s %7d %8d" $key $want $found [field $entry hops] \
    [field $entry "same leaf"] [field $entry "later 5"] [field $entry "later 15"] [field $entry "later more"] \
    [field $entry earlier] [mean [field $entry "later skew" {}]] [extreme max [field $entry skew {}]] \
    [mean [field $entry "timer skew" {}]] [extreme max [field $entry "timer skew" {}]] \
    [extreme min [field $entry slack {}]] [field $entry holds] [field $entry "buffered hops"]]
}
puts ""
puts "A hop runs from a register's QN to the SI pin of the next register on its chain. Same leaf counts the hops"
puts "whose two registers take their clock from the same net. Skew is the capture register's clock arrival less"
puts "the launch register's, without derate, and the later columns sort the hops by it. Its mean is taken over"
puts "the hops whose capture clock is later, because along a chain the mean of all hops is the last register's"
puts "arrival less the first's, divided by the hops, and so near zero. Timer skew is the late capture clock less"
puts "the early launch clock, plus the pessimism removal, as the hold check sees it. Slack is the hold slack at"
puts "the SI pin, and the hold buffers are those between the two registers."

verdict
