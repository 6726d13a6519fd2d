# Hold buffers of a routed layout by cause, with count and area for each class and master

# limit on the count, where one is given
set hold_limit {}
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
  set hold_limit $::env(HOLD_LIMIT)
  if {![string is digit -strict $hold_limit]} {
    puts "HOLD FAIL: HOLD_LIMIT is not a count of buffers: $hold_limit"
    exit 1
  }
}

source flow/corners.tcl
read_db $::env(STAGE_DB)
source flow/settings.tcl

# Parasitics and constraints
# The layout's own SPEF, else extracted, is read as sign-off reads it. It comes before the constraints,
# so that at_mean_arrival chooses their reference register with the wires loaded, and once more after
# them, because the output loads that the constraints set reach the timer only on the next read.
set spef [file rootname $::env(STAGE_DB)].spef
if {[info exists ::env(HOLD_SPEF)]} {
  set spef $::env(HOLD_SPEF)
}
proc load_parasitics {} {
  if {[file exists $::spef]} {
    read_spef $::spef
  } else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
load_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold buffers
# repair_timing names every buffer it inserts for hold hold<number>, at each stage that repairs hold.
set holds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set holds [$inst getName] $inst
  }
}
set hold_count [dict size $holds]
if {$hold_count == 0} {
  puts "HOLD FAIL: no instance named hold<number> in $::env(STAGE_DB)"
  exit 1
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [[$inst getMaster] getName]
  }
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc hold_instance {iterm} {
  expr {[dict exists $::holds [[$iterm getInst] getName]]}
}

proc field {entries key default} {
  expr {[dict exists $entries $key] ? [dict get $entries $key] : $default}
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Chains
# A chain starts at a hold buffer whose input is driven by anything but a hold buffer, and takes in every
# hold buffer that it drives, directly or through others. Its final loads are the other pins on those nets.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

set heads {}
dict for {name inst} $holds {
  set inputs [signal_iterms $inst INPUT]
  set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  set driver [expr {$net eq "NULL" ? {} : [net_driver $net]}]
  if {[lindex $driver 0] ne "pin" || ![hold_instance [lindex $driver 1]]} {
    lappend heads $inst
  }
}

proc chain_of {head} {
  set members {}
  set loads {}
  set pending [list $head]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$inst in $members} {
      continue
    }
    lappend members $inst
    foreach output [signal_iterms $inst OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        if {[hold_instance $iterm] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend pending [$iterm getInst]
        } else {
          lappend loads [list pin $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
    }
  }
  return [list $members $loads]
}

# The driver behind plain buffers, such as the port buffers, for chains that no timed path explains
proc original_driver {inst} {
  set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set source [[lindex $driver 1] getInst]
    set inputs [signal_iterms $source INPUT]
    if {![regexp {^BUFx} [[$source getMaster] getName]] || [llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Port groups
source [file join [file dirname [file normalize [info script]]] port_groups.tcl]

proc module_of {name} {
  if {[regexp {^([^./]+)\.} $name -> module]} {
    return $module
  }
  return top
}

# Clock arrival at a register's clock pin at the fast corner, early and late
set clock_arrivals [dict create]
proc clock_arrival {pin which} {
  set name [get_full_name $pin]
  if {![dict exists $::clock_arrivals $name]} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at $name: $text"
    }
    dict set ::clock_arrivals $name [list $early $late]
  }
  lindex [dict get $::clock_arrivals $name] [expr {$which eq "late"}]
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

# Cause of each chain
# The worst hold path at the fast corner through the chain's first buffer gives its launch and capture. A
# chain that no path crosses is judged by its loads and by its driver behind plain buffers.
proc classify {head members loads} {
  set member_names [lmap inst $members {$inst getName}]
  set paths [find_timing_paths -path_delay min -corner fast -through [get_pins [$head getName]/A] -group_path_count 1]
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -path_delay min -through [get_pins [$head getName]/A] -group_path_count 1]
  }
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]

    # chain delay, from the first buffer's input to the pin after the last buffer on the path
    set points [get_property $path points]
    set first {}
    set after {}
    set inside 0
    foreach point $points {
      set pin_name [get_full_name [get_property $point pin]]
      set instance [lindex [split $pin_name /] 0]
      if {$instance in $member_names} {
        if {$first eq {}} {
          set first [get_property $point arrival]
        }
        set inside 1
      } elseif {$inside} {
        set after [get_property $point arrival]
        set inside 0
      }
    }
    set start_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    set required [get_property [lindex $points end] required]
    set chain_delay [expr {$first ne {} && $after ne {} ? $after - $first : 0.0}]

    # launch: the port's arrival, or the register's early clock; capture: the late clock at the receiver
    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]
    if {$start_port} {
      set launch $start_arrival
    } else {
      set launch [clock_arrival [clock_pin [get_cells -of_objects $start]] early]
    }
    set capture {}
    if {!$end_port} {
      set capture [clock_arrival [get_property $path endpoint_clock_pin] late]
    }
    set figures [list $slack $chain_delay $launch $capture [expr {$end_arrival - $chain_delay - $launch}] \
      [expr {$capture eq {} ? {} : $required - $capture}]]

    if {$start_port && [get_property $start direction] eq "input"} {
      return [list "input port" [port_group $start_name] $start_name $end_name $figures]
    }
    if {$end_port} {
      return [list "output port" [port_group $end_name] $start_name $end_name $figures]
    }
    set end_cell [get_cells -of_objects $end]
    set start_cell [get_cells -of_objects $start]
    if {[dict exists $::macros [get_full_name $end_cell]]} {
      return [list "SRAM input" [regsub {\.u_macro$} [get_full_name $end_cell] {}] $start_name $end_name $figures]
    }
    if {[lindex [split $end_name /] end] eq "SI"} {
      return [list "scan input" [module_of $end_name] $start_name $end_name $figures]
    }
    if {$start_clock ne $end_clock} {
      return [list "clock crossing" "$start_clock to $end_clock" $start_name $end_name $figures]
    }
    if {[dict exists $::macros [get_full_name $start_cell]]} {
      return [list "SRAM output" [regsub {\.u_macro$} [get_full_name $start_cell] {}] $start_name $end_name $figures]
    }
    if {[module_of $start_name] eq "u_feedthrough" && [module_of $end_name] eq "u_feedthrough"} {
      return [list "feedthrough" u_feedthrough $start_name $end_name $figures]
    }
    return [list "register to register" [module_of $end_name] $start_name $end_name $figures]
  }

  set driver [original_driver $head]
  set none [list {} {} {} {} {} {}]
  if {$driver eq {}} {
    return [list unclassified "no driver" {} {} $none]
  }
  if {[lindex $driver 0] eq "port"} {
    return [list "input port" [port_group [lindex $driver 1]] [lindex $driver 1] {} $none]
  }
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "pin" && [[[$object getInst] getMaster] isBlock]} {
      return [list "SRAM input" [regsub {\.u_macro$} [[$object getInst] getName] {}] {} [$object getName] $none]
    }
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
      return [list "scan input" [module_of [[$object getInst] getName]] {} [$object getName] $none]
    }
  }
  return [list unclassified "no timed path" {} {} $none]
}

# Sums for each class and group
set tally [dict create]
proc count {key name amount} {
  global tally
  dict update tally $key entry {
    if {![info exists entry]} {
      set entry {}
    }
    dict set entry $name [expr {[field $entry $name 0] + $amount}]
  }
}

proc collect {key name value} {
  global tally
  dict update tally $key entry {
    dict lappend entry $name $value
  }
}

proc count_buffer {key inst} {
  count $key buffers 1
  count $key [[$inst getMaster] getName] 1
  count $key area [area_um2 $inst]
}

# Walk and judge every chain
set masters [lsort -unique [lmap {name inst} $holds {[$inst getMaster] getName}]]
set placed [dict create]
set chain_file [open $::env(HOLD_DIR)/hold_chains.tsv w]
puts $chain_file [join {head buffers class group startpoint endpoint slack_ps chain_ps launch_ps capture_ps data_ps need_ps} \t]
foreach head $heads {
  lassign [chain_of $head] members loads
  lassign [classify $head $members $loads] class group start end figures
  set key [list $class $group]
  count $key chains 1
  foreach inst $members {
    dict set placed [$inst getName] 1
    count_buffer $key $inst
  }
  dict set tally $key longest [expr {max([field [dict get $tally $key] longest 0], [llength $members])}]
  lassign $figures slack chain_delay launch capture data requirement
  if {$slack ne {}} {
    collect $key slack $slack
    collect $key chain_delay $chain_delay
    collect $key data $data
    if {$capture ne {}} {
      collect $key skew [expr {$capture - $launch}]
      collect $key requirement $requirement
    }
  }
  if {$class eq "input port"} {
    collect $key ports [list $start [llength $members]]
    if {![dict exists $tally $key head]} {
      dict set tally $key head [$head getName]
    }
  }
  puts $chain_file [join [concat [list [$head getName] [llength $members] $class $group $start $end] \
    [lmap value $figures {expr {$value eq {} ? "-" : [format %.1f $value]}}]] \t]
}
close $chain_file

# Hold buffers that no chain reached, such as a loop of hold buffers without a head
dict for {name inst} $holds {
  if {![dict exists $placed $name]} {
    count_buffer [list unclassified "not in a chain"] $inst
  }
}

proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Table
set order {"input port" "output port" "SRAM input" "SRAM output" "scan input" "clock crossing" "feedthrough"
  "register to register" unclassified}
set columns [lmap master $masters {format %9s [regsub {_ASAP7_75t_} $master {_}]}]
puts ""
puts [format "%-20s %-22s %6s %7s %9s %7s  %s  %7s %7s %7s %7s %7s" class group chains buffers "area um2" longest \
  [join $columns " "] chain skew data need slack]
set class_sums [dict create]
set master_sums [dict create]
foreach class $order {
  set rows {}
  dict for {key entry} $tally {
    if {[lindex $key 0] eq $class} {
      lappend rows [list $key [dict get $entry buffers]]
    }
  }
  if {[llength $rows] == 0} {
    puts [format "%-20s %-22s %6d %7d %9.2f %7s  %s" $class - 0 0 0.0 - [join [lmap master $masters {format %9d 0}] " "]]
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    set key [lindex $row 0]
    set entry [dict get $tally $key]
    puts [format "%-20s %-22s %6d %7d %9.2f %7s  %s  %7s %7s %7s %7s %7s" $class [lindex $key 1] \
      [field $entry chains 0] [dict get $entry buffers] [dict get $entry area] [field $entry longest -] \
      [join [lmap master $masters {format %9d [field $entry $master 0]}] " "] \
      [mean [field $entry chain_delay {}]] [mean [field $entry skew {}]] [mean [field $entry data {}]] \
      [mean [field $entry requirement {}]] [mean [field $entry slack {}]]]
    dict update class_sums $class sums {
      if {![info exists sums]} {
        set sums {}
      }
      foreach name [concat buffers area $masters] {
        dict set sums $name [expr {[field $sums $name 0] + [field $entry $name 0]}]
      }
    }
    foreach master $masters {
      dict set master_sums $master [expr {[field $master_sums $master 0] + [field $entry $master 0]}]
    }
  }
}
puts ""
puts "Means over the chains of each row, in ps, on the worst hold path at the fast corner through the chain:"
puts "chain is the delay of the hold buffers, skew the capture clock (late) less the launch clock (early) or"
puts "the port's arrival, data the launch to the capture pin without the chain, and need the capture pin's"
puts "hold time and uncertainty past its clock, less the pessimism removed. Below, min delay is the group's"
puts "minimum input delay in ps."

# Input ports
# The minimum input delay is read off the worst hold path of the group's first chain.
puts ""
puts [format "%-8s %6s %6s %7s %10s  %s" group ports chains buffers "min delay" "buffers by bus"]
set port_rows {}
dict for {key entry} $tally {
  if {[lindex $key 0] eq "input port"} {
    lappend port_rows [list $key [dict get $entry buffers]]
  }
}
foreach row [lsort -integer -decreasing -index 1 $port_rows] {
  set key [lindex $row 0]
  set entry [dict get $tally $key]
  set delay -
  if {[dict exists $entry head]} {
    with_output_to_variable text [list report_checks -path_delay min -corner fast \
      -through [get_pins [dict get $entry head]/A] -format full_clock_expanded]
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $text -> delay
  }
  set ports [dict create]
  set buses [dict create]
  foreach pair [dict get $entry ports] {
    lassign $pair port buffers
    dict set ports $port 1
    dict incr buses [regsub {\[[0-9]+\]$} $port {}] $buffers
  }
  set busiest [lrange [lsort -integer -decreasing -stride 2 -index 1 $buses] 0 7]
  puts [format "%-8s %6d %6d %7d %10s  %s" [lindex $key 1] [dict size $ports] [dict get $entry chains] \
    [dict get $entry buffers] $delay [join $busiest " "]]
}

# Classes and masters
puts ""
puts [format "%-20s %7s %9s  %s" class buffers "area um2" [join $columns " "]]
set total_buffers 0
set total_area 0.0
foreach class $order {
  set sums [field $class_sums $class {}]
  puts [format "%-20s %7d %9.2f  %s" $class [field $sums buffers 0] [field $sums area 0.0] \
    [join [lmap master $masters {format %9d [field $sums $master 0]}] " "]]
  incr total_buffers [field $sums buffers 0]
  set total_area [expr {$total_area + [field $sums area 0.0]}]
}
puts ""
puts [format "%-20s %7s %9s" master buffers "area um2"]
foreach master $masters {
  set cell [[ord::get_db] findMaster $master]
  set each [expr {double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
  puts [format "%-20s %7d %9.2f" $master [dict get $master_sums $master] [expr {[dict get $master_sums $master] * $each}]]
}

# Totals and verdict
set cell_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
set unclassified [expr {[dict exists $class_sums unclassified] ? [dict get $class_sums unclassified buffers] : 0}]
puts ""
puts [format "total %d hold buffers in %d chains, %.2f um2, %.1f%% of the %d cells without fill, taps and macros" \
  $hold_count [llength $heads] $total_area [expr {100.0 * $hold_count / $cell_count}] $cell_count]
puts "classified [expr {$total_buffers - $unclassified}], unclassified $unclassified, sum of the classes $total_buffers"
if {$total_buffers != $hold_count} {
  puts "HOLD FAIL: the classes add up to $total_buffers hold buffers, not $hold_count"
  exit 1
}
if {$unclassified > 0} {
  puts "HOLD FAIL: unclassified hold buffers: $unclassified"
  exit 1
}
if {$hold_limit ne {} && $hold_count > $hold_limit} {
  puts "HOLD FAIL: $hold_count hold buffers, over the limit of $hold_limit"
  exit 1
}
puts "HOLD PASS: every one of the $hold_count hold buffers has a class"
