# Hold paths of the input port groups taken apart, and the setup room around their first registers

# Corners
# Typical is read too, because the registers on port paths are held near the mean at every corner.
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty -corner $corner $liberty_dir/$macro.lib
  }
}
set corners {slow typical fast}
set corner_tags {slow SS typical TT fast FF}
read_db $::env(STAGE_DB)

# Parasitics
# They are read ahead of the constraints, so that each input delay takes its reference pin from the
# routed tree as sign-off does, and once more after them, since the output loads that the
# constraints set are timed right only from the next read.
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
source flow/settings.tcl
load_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Port groups
# A port belongs to the first group that names it, so m_axi other takes the AXI4 inputs left over.
# PORT_GROUPS names a file that may change the groups.
set port_groups {
  ft_in         {ft_in[*]}
  m_axi_rdata   {m_axi_rdata[*]}
  m_axi_rid     {m_axi_rid[*]}
  m_axi_bid     {m_axi_bid[*]}
  "m_axi other" {m_axi_*}
  snoop         {snoop*}
  remap_ready   {remap_ready}
  s_axil        {s_axil_*}
}
if {[info exists ::env(PORT_GROUPS)]} {
  source $::env(PORT_GROUPS)
}

set group_ports [dict create]
set claimed [dict create]
foreach {group patterns} $port_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet -filter "direction == input" $pattern] {
      set name [get_full_name $port]
      if {![dict exists $claimed $name]} {
        dict set claimed $name $group
        lappend names $name
      }
    }
  }
  if {[llength $names] == 0} {
    fail "group $group: [join $patterns] matches no input port that an earlier group has not taken"
  }
  dict set group_ports $group [lsort -dictionary $names]
}

# Clock arrival
# Early and late arrival of the rising edge at a clock pin, and each clock's mean over its registers as
# the input delays count from it. SRAMs and clock gates are no sinks of the mean.
set arrivals [dict create]
proc edges {pin corner} {
  set key [list [get_full_name $pin] $corner]
  if {![dict exists $::arrivals $key]} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin] ($corner): $text"
    }
    dict set ::arrivals $key [list $early $late]
  }
  dict get $::arrivals $key
}

proc middle {pin corner} {
  lassign [edges $pin $corner] early late
  expr {($early + $late) / 2.0}
}

set clock_means [dict create]
set references [dict create]
foreach clock {clk lite_clk} {
  foreach corner $corners {
    dict set clock_means $clock $corner [mean_clock_arrival $clock $corner]
  }
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    fail "$clock has no reference pin, so the database has no clock tree"
    continue
  }
  dict set references $clock [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
}

# Path parts
# The data points of a path, summed by part: the input delay and the driving cell ahead of the pin,
# the port buffer, the hold buffers with the wires between them, other cells and the other wires.
# Where hold repair put a buffer on the pin before the port buffers were placed, the port got none, and
# that hold buffer is counted as its port buffer (stand_in).
proc data_parts {path} {
  set points [get_property $path points]
  set previous [get_property [lindex $points 0] arrival]
  set parts [dict create first $previous port_buffer 0.0 hold 0.0 other 0.0 wire 0.0 holds {} stand_in {}]
  set last_instance {}
  set cells 0
  set port_buffers 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance
    set hold_buffer [regexp {^hold[0-9]+$} $instance]
    if {[get_property $pin direction] eq "output"} {
      incr cells
      if {[regexp {_port_buffer$} $instance]} {
        set part port_buffer
        incr port_buffers
      } elseif {$cells == 1 && $hold_buffer} {
        set part port_buffer
        dict set parts stand_in [list $instance $delay]
      } elseif {$hold_buffer} {
        set part hold
        dict lappend parts holds $instance
      } else {
        set part other
      }
    } elseif {$hold_buffer && $last_instance in [dict get $parts holds]} {
      set part hold
    } else {
      set part wire
    }
    dict set parts $part [expr {[dict get $parts $part] + $delay}]
    set last_instance $instance
  }

  # a hold buffer between the pin and its port buffer is a hold buffer like the others
  if {$port_buffers > 0 && [dict get $parts stand_in] ne {}} {
    lassign [dict get $parts stand_in] instance delay
    dict set parts port_buffer [expr {[dict get $parts port_buffer] - $delay}]
    dict set parts hold [expr {[dict get $parts hold] + $delay}]
    dict set parts holds [linsert [dict get $parts holds] 0 $instance]
    dict set parts stand_in {}
  }
  dict set parts count [llength [dict get $parts holds]]
  dict set parts arrival $previous
  return $parts
}

# The clock side of a hold path, read from the timer's report: both clock paths with their times,
# uncertainty, pessimism removed, hold time and slack
proc clock_side {port endpoint corner} {
  with_output_to_variable text [list report_checks -path_delay min -corner $corner -from $port -to $endpoint \
    -format full_clock_expanded -digits 4]
  set section none
  set launch {}
  set capture {}
  set clock_lines 0
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+clock \S+ \((rise|fall) edge\)} $line]} {
      incr clock_lines
      set section [expr {$clock_lines == 1 ? "launch" : "capture"}]
    } elseif {[regexp {input external delay} $line]} {
      set section data
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v] (\S+)} $line -> time pin]} {
      if {$section eq "launch"} {
        lappend launch [list $pin $time]
      } elseif {$section eq "capture"} {
        lappend capture [list $pin $time]
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      dict set found uncertainty $value
      set section none
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set found removed $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> value]} {
      dict set found check $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set found slack $value
    }
  }
  foreach key {uncertainty removed check slack} {
    if {![info exists found] || ![dict exists $found $key]} {
      error "no $key in the hold report from [get_full_name $port] at $corner"
    }
  }
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "no clock path in the hold report from [get_full_name $port] at $corner"
  }

  # Pessimism on the clock path that the reference pin and the register share, which the timer keeps
  set shared 0.0
  foreach early $launch late $capture {
    if {$early eq {} || $late eq {} || [lindex $early 0] ne [lindex $late 0]} {
      break
    }
    set shared [expr {[lindex $late 1] - [lindex $early 1]}]
  }
  dict set found shared $shared
  dict set found launch_time [lindex $launch end 1]
  dict set found capture_time [lindex $capture end 1]
  return $found
}

proc worst_path {delay corner args} {
  lindex [find_timing_paths -path_delay $delay -corner $corner {*}$args -group_path_count 1] 0
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

# Each port's worst hold path at FF, the same path at SS, and its worst setup path at SS
proc port_row {group name} {
  set port [get_ports $name]
  set path [worst_path min fast -from $port]
  if {$path eq {}} {
    error "no hold path at FF"
  }
  set endpoint [get_property $path endpoint]
  set clock_pin [get_property $path endpoint_clock_pin]
  set clock [get_name [get_property $path endpoint_clock]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  if {![dict exists $::references $start_clock]} {
    error "input delay of $start_clock, which has no reference pin"
  }
  set parts [data_parts $path]
  set side [clock_side $port $endpoint fast]
  set mean [dict get $::clock_means $clock fast]
  set reference [dict get $::references $start_clock]
  lassign [edges $reference fast] reference_early
  lassign [edges $clock_pin fast] capture_early capture_late
  set slack [get_property $path slack]

  # the report, the arrivals and the parts must agree
  set total [expr {[dict get $parts arrival] - [dict get $side capture_time] - [dict get $side uncertainty] \
    - [dict get $side removed] - [dict get $side check]}]
  if {abs([dict get $side launch_time] - $reference_early) > 0.01 ||
      abs([dict get $side capture_time] - $capture_late) > 0.01 ||
      abs([dict get $side slack] - $slack) > 0.01 || abs($total - $slack) > 0.05} {
    error "the hold path at FF does not add up (slack $slack, parts $total)"
  }

  set row [dict create group $group endpoint [get_full_name $endpoint] endpoint_pin $endpoint clock $clock \
    reference [expr {$reference_early - [dict get $::clock_means $start_clock fast]}] \
    derate [expr {$reference_early - [middle $reference fast]}] \
    external [expr {[dict get $parts first] - $reference_early}] \
    port_buffer [dict get $parts port_buffer] wire [dict get $parts wire] hold [dict get $parts hold] \
    count [dict get $parts count] holds [dict get $parts holds] stand_in [expr {[dict get $parts stand_in] ne {}}] \
    other [dict get $parts other] \
    capture [expr {$capture_late - $mean}] ocv [expr {$capture_late - ($capture_early + $capture_late) / 2.0}] \
    check [dict get $side check] uncertainty [dict get $side uncertainty] removed [dict get $side removed] \
    shared [dict get $side shared] slack $slack free [expr {$slack - [dict get $parts hold]}]]

  set slow_path [worst_path min slow -from $port -to $endpoint]
  if {$slow_path eq {}} {
    error "no hold path at SS to [get_full_name $endpoint]"
  }
  set slow_parts [data_parts $slow_path]
  dict set row slow_slack [get_property $slow_path slack]
  dict set row slow_hold [dict get $slow_parts hold]
  dict set row slow_free [expr {[get_property $slow_path slack] - [dict get $slow_parts hold]}]

  set setup_path [worst_path max slow -from $port]
  if {$setup_path eq {}} {
    error "no setup path at SS"
  }
  set setup_parts [data_parts $setup_path]
  dict set row setup [get_property $setup_path slack]
  dict set row setup_free [expr {[get_property $setup_path slack] + [dict get $setup_parts hold]}]

  set end_path [worst_path max slow -from $port -to $endpoint]
  if {$end_path eq {}} {
    error "no setup path at SS to [get_full_name $endpoint]"
  }
  dict set row end_setup [get_property $end_path slack]
  dict set row end_setup_free [expr {[get_property $end_path slack] + [dict get [data_parts $end_path] hold]}]
  return $row
}

set rows [dict create]
set registers [dict create]
set unloaded [dict create]
set gates [dict create]
foreach {group patterns} $port_groups {
  foreach name [dict get $group_ports $group] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      dict lappend unloaded $group $name
      continue
    }
    if {[catch {port_row $group $name} row]} {
      fail "$name: $row"
      continue
    }
    dict set rows $name $row
    foreach pin [get_fanout -from [get_ports $name] -endpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {[clock_pin_of $cell] eq {}} {
        dict set gates $group [get_full_name $cell] 1
      } else {
        dict set registers $group [get_full_name $cell] $cell
      }
    }
  }
}

foreach {group patterns} $port_groups {
  if {[llength [dict get $group_ports $group]] > 0 && ![dict exists $registers $group]} {
    fail "group $group: no port reaches a register"
  }
}

# Paths that start at the first registers
# An earlier clock at these registers takes setup from the port paths and hold from the paths that
# leave them for registers outside the group. Scan paths (to SI or scan_out) are kept apart.
proc worst_leaving {cell delay corner own} {
  set worst {}
  set worst_scan {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -from $cell -group_path_count 20] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port] && [dict exists $own [get_full_name [get_cells -of_objects $endpoint]]]} {
      continue
    }
    set found [list [get_property $path slack] [get_full_name $endpoint]]
    if {[regexp {/SI$|^scan_out} [get_full_name $endpoint]]} {
      if {$worst_scan eq {} || [lindex $found 0] < [lindex $worst_scan 0]} {
        set worst_scan $found
      }
    } elseif {$worst eq {} || [lindex $found 0] < [lindex $worst 0]} {
      set worst $found
    }
  }
  list $worst $worst_scan
}

set leaving [dict create]
dict for {group names} $registers {
  dict for {name cell} $names {
    set clock_pin [clock_pin_of $cell]
    lassign [worst_leaving $cell max slow $names] setup
    lassign [worst_leaving $cell min fast $names] hold hold_scan
    lassign [worst_leaving $cell min slow $names] slow_hold
    set entry [dict create setup [lindex $setup 0] hold [lindex $hold 0] hold_end [lindex $hold 1] \
      hold_scan [lindex $hold_scan 0] scan_end [lindex $hold_scan 1] slow_hold [lindex $slow_hold 0]]
    with_output_to_variable text [list report_arrival -scene fast -digits 4 $clock_pin]
    if {![regexp {\((\S+) \^\)} $text -> clock]} {
      fail "$name: no clock arrival"
      continue
    }
    dict set entry clock $clock
    foreach corner $corners {
      dict set entry $corner [expr {[middle $clock_pin $corner] - [dict get $clock_means $clock $corner]}]
    }
    dict set leaving $group $name $entry
  }
}

# Statistics
proc values {items key} {
  set found {}
  foreach item $items {
    if {[dict exists $item $key] && [dict get $item $key] ne {}} {
      lappend found [dict get $item $key]
    }
  }
  return $found
}

proc mean {numbers} {
  if {[llength $numbers] == 0} {
    return {}
  }
  expr {[tcl::mathop::+ {*}$numbers] / double([llength $numbers])}
}

proc least {numbers} {
  if {[llength $numbers] == 0} {
    return {}
  }
  tcl::mathfunc::min {*}$numbers
}

proc most {numbers} {
  if {[llength $numbers] == 0} {
    return {}
  }
  tcl::mathfunc::max {*}$numbers
}

proc number {value {digits 1}} {
  if {$value eq {}} {
    return -
  }
  format %.${digits}f $value
}

proc group_rows {group} {
  set found {}
  dict for {name row} $::rows {
    if {[dict get $row group] eq $group} {
      lappend found [dict set row port $name]
    }
  }
  return $found
}

# Insertion delay of each corner against FF, to carry a shift of the clock at FF over to the others
set scale [dict create]
foreach clock {clk lite_clk} {
  foreach corner $corners {
    dict set scale $clock $corner [expr {[dict get $clock_means $clock $corner] / [dict get $clock_means $clock fast]}]
  }
}

proc worst_row {items} {
  lindex [lsort -real -index 1 [lmap item $items {list $item [dict get $item slack]}]] 0 0
}

proc area_of {master} {
  set cell [[ord::get_db] findMaster $master]
  expr {double([$cell getWidth]) * [$cell getHeight] / ($::dbu * $::dbu)}
}

# Port table
set database $::env(STAGE_DB)
set tsv [open $::env(PORT_HOLD_DIR)/port_hold.tsv w]
set fields {group port endpoint stand_in count reference derate external port_buffer wire hold other capture ocv
  check uncertainty removed shared slack free slow_slack slow_hold slow_free setup setup_free end_setup end_setup_free}
puts $tsv [join $fields \t]
dict for {name row} $rows {
  dict set row port $name
  puts $tsv [join [lmap field $fields {
    set value [dict get $row $field]
    expr {[string is double -strict $value] && $field ni {count stand_in} ? [format %.2f $value] : $value}
  }] \t]
}
close $tsv

# Hold at FF
puts ""
puts "Hold at FF of the worst and the mean path from each group's ports, in ps, on $database"
puts "  reference  the reference pin's early clock arrival, against the mean of its clock's registers"
puts "  derate     the part of it that the early derate takes off"
puts "  external   input delay and driving cell; port, hold, other: cells; wire: the other nets; count: hold buffers"
puts "  capture    the capture register's late clock arrival against the mean; ocv: the part that the late derate adds"
puts "  check      library hold time; removed: pessimism removed; shared: late less early clock on the path"
puts "             that the reference pin and the register share, which is not removed"
puts "  free       the slack with the hold buffers' delay taken out"
puts ""
puts [format "%-12s %-16s %6s %6s %6s %6s %6s %6s %5s %6s %6s %6s %6s %6s %6s %6s %6s %7s" group path \
  reference derate extern port wire hold count other capture ocv check uncert removed shared slack free]
set table_fields {reference derate external port_buffer wire hold count other capture ocv check uncertainty removed
  shared slack free}
foreach {group patterns} $port_groups {
  set items [group_rows $group]
  if {[llength $items] == 0} {
    puts [format "%-12s %-16s" $group "no path"]
    continue
  }
  set worst [worst_row $items]
  puts [format "%-12s %-16s %s" $group [dict get $worst port] [join [lmap field $table_fields {
    format [expr {$field eq "count" ? "%5d" : $field eq "free" ? "%7.1f" : "%6.1f"}] [dict get $worst $field]
  }] " "]]
  puts [format "%-12s %-16s %s" "" "mean of [llength $items]" [join [lmap field $table_fields {
    format [expr {$field eq "count" ? "%5.2f" : $field eq "free" ? "%7.1f" : "%6.1f"}] [mean [values $items $field]]
  }] " "]]
}
puts ""
foreach {group patterns} $port_groups {
  set notes {}
  set stand_ins [tcl::mathop::+ 0 {*}[values [group_rows $group] stand_in]]
  if {$stand_ins > 0} {
    lappend notes "$stand_ins pins drive a hold buffer in place of a port buffer"
  }
  if {[dict exists $unloaded $group]} {
    lappend notes "[llength [dict get $unloaded $group]] ports drive nothing and are left out"
  }
  if {[dict exists $gates $group]} {
    lappend notes "[dict size [dict get $gates $group]] clock gates on the port paths are no first registers"
  }
  if {[llength $notes] > 0} {
    puts "$group: [join $notes {; }]"
  }
}

# Slack without the hold buffers, and setup
puts ""
puts "Slack without the hold buffers, and the setup around the first registers, in ps"
puts "  free FF, SS    hold slack of each port's worst FF path without its hold buffers' delay, at FF and SS"
puts "  port setup SS  setup slack at SS of each port's worst path, without its hold buffers' delay"
puts "  leaving        worst paths from the first registers to other registers: setup at SS, hold at FF and SS,"
puts "                 and hold at FF of the scan paths (to SI or scan_out)"
puts ""
puts [format "%-12s %5s %15s %15s %15s %5s %15s %15s %8s %8s" group ports "free FF" "free SS" "port setup SS" \
  regs "leaving setup" "leaving hold FF" "hold SS" "scan FF"]
puts [format "%-12s %5s %15s %15s %15s %5s %15s %15s %8s %8s" "" "" "worst   mean" "worst   mean" "worst   mean" \
  "" "worst   mean" "worst   mean" worst worst]
foreach {group patterns} $port_groups {
  set items [group_rows $group]
  set entries [expr {[dict exists $leaving $group] ? [dict values [dict get $leaving $group]] : {}}]
  set pairs {}
  foreach key {free slow_free setup_free} {
    set numbers [values $items $key]
    lappend pairs [format "%7s %7s" [number [least $numbers]] [number [mean $numbers]]]
  }
  foreach key {setup hold} {
    set numbers [values $entries $key]
    lappend pairs [format "%7s %7s" [number [least $numbers]] [number [mean $numbers]]]
  }
  puts [format "%-12s %5d %15s %15s %15s %5d %15s %15s %8s %8s" $group [llength $items] {*}[lrange $pairs 0 2] \
    [llength $entries] {*}[lrange $pairs 3 4] [number [least [values $entries slow_hold]]] \
    [number [least [values $entries hold_scan]]]]
}

puts ""
foreach {group patterns} $port_groups {
  if {![dict exists $leaving $group]} {
    continue
  }
  set ends {}
  foreach {key name label} {hold hold_end "hold at FF" hold_scan scan_end "scan hold at FF"} {
    set worst {}
    dict for {register entry} [dict get $leaving $group] {
      if {[dict get $entry $key] ne {} && ($worst eq {} || [dict get $entry $key] < [lindex $worst 0])} {
        set worst [list [dict get $entry $key] $register [dict get $entry $name]]
      }
    }
    if {$worst ne {}} {
      lappend ends [format "%s %.1f, %s to %s" $label {*}$worst]
    }
  }
  puts "$group leaving: [join $ends {; }]"
}

# Clock arrival of the first registers
puts ""
puts "Clock arrival of the first registers against their clock's mean, midway between early and late, in ps"
puts "  bound    the tighter of 5% of the period and 30 ps"
puts "  earlier  how far the whole group can move earlier within the bound, and that move at FF, scaled by"
puts "           the mean insertion delay of the corner"
puts ""
puts [format "%-12s %-9s %-4s %5s %8s %8s %8s %6s %8s %9s" group clock tag regs min mean max bound earlier "at FF"]
set earliest [dict create]
foreach {group patterns} $port_groups {
  if {![dict exists $leaving $group]} {
    puts [format "%-12s no registers" $group]
    continue
  }
  set entries [dict values [dict get $leaving $group]]
  set clock [dict get [lindex $entries 0] clock]
  set bound [expr {min(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  foreach {corner tag} $corner_tags {
    set offsets [values $entries $corner]
    set room [expr {$bound + [least $offsets]}]
    set at_fast [expr {$room / [dict get $scale $clock $corner]}]
    if {![dict exists $earliest $group] || $at_fast < [dict get $earliest $group]} {
      dict set earliest $group $at_fast
    }
    puts [format "%-12s %-9s %-4s %5d %8.1f %8.1f %8.1f %6.1f %8.1f %9.1f" $group $clock $tag [llength $offsets] \
      [least $offsets] [mean $offsets] [most $offsets] $bound $room $at_fast]
  }
}
puts ""
foreach clock {clk lite_clk} {
  puts [format "%s: mean insertion delay %s; reference pin %s" $clock [join [lmap {corner tag} $corner_tags {
    format "%s %.1f ps (%.2f of FF)" $tag [dict get $clock_means $clock $corner] [dict get $scale $clock $corner]
  }] ", "] [get_full_name [dict get $references $clock]]]
}

# Delay cells
# The hold buffers on the ten least free FF paths of each group are swapped in place for each master and
# timed again, for timing only; the database is not written. The HB cells are taken off the flow's dont-use
# list for the trial.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set trials {}
set trial_masters [dict create]
foreach {group patterns} $port_groups {
  set ranked [lsort -real -index 1 [lmap item [group_rows $group] {list $item [dict get $item free]}]]
  foreach pair [lrange $ranked 0 9] {
    set item [lindex $pair 0]
    if {[dict get $item count] == 0} {
      continue
    }
    lappend trials [list [dict get $item port] [dict get $item endpoint_pin] [dict get $item holds]]
    foreach instance [dict get $item holds] {
      dict set trial_masters $instance [[[$block findInst $instance] getMaster] getName]
    }
  }
}
set candidates {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}
set cell_delay [dict create]
puts ""
puts "Delay cells in place of the hold buffers on the ten least free FF paths of each group ([dict size $trial_masters]\
  buffers), mean delay a cell"
puts ""
puts [format "%-22s %8s %8s %8s %10s %6s" master "area um2" "FF ps" "SS ps" "FF ps/um2" "SS/FF"]
foreach master $candidates {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    fail "no master $master in the libraries"
    continue
  }
  dict for {instance original} $trial_masters {
    replace_cell $instance $master
  }
  set delays [dict create fast {} slow {}]
  foreach trial $trials {
    lassign $trial name endpoint holds
    foreach corner {fast slow} {
      set parts [data_parts [worst_path min $corner -from [get_ports $name] -to $endpoint]]
      if {[dict get $parts count] != [llength $holds]} {
        fail "$name: [dict get $parts count] of [llength $holds] hold buffers on the path with $master at $corner"
        continue
      }
      dict lappend delays $corner [expr {[dict get $parts hold] / [llength $holds]}]
    }
  }
  set fast [mean [dict get $delays fast]]
  set slow [mean [dict get $delays slow]]
  if {$fast eq {} || $slow eq {}} {
    fail "no delay measured for $master"
    continue
  }
  set area [area_of $master]
  dict set cell_delay $master [list $area $fast $slow]
  puts [format "%-22s %8.4f %8.1f %8.1f %10.0f %6.2f" $master $area $fast $slow [expr {$fast / $area}] \
    [expr {$slow / $fast}]]
}
dict for {instance original} $trial_masters {
  replace_cell $instance $original
}
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# An earlier clock at the first registers
# need is the shift at FF that leaves no port of the group short of hold without hold buffers, at FF or at
# SS carried over to FF. The shift is held to the room within the bound, to the port setup at SS and to
# the hold of the functional paths that leave the group.
puts ""
puts "An earlier clock at the first registers, in ps at FF"
puts "  need     the shift that leaves no port short of hold without hold buffers, at FF or SS"
puts "  bound    the room within the bound of the mean; setup: port setup at SS; leaving: hold of the"
puts "           functional paths out of the group at FF and SS; scan: hold at FF of its scan paths out of the group"
puts "  shift    the least of need, bound, setup and leaving, and that shift at SS"
puts ""
puts [format "%-12s %6s %6s %6s %7s %6s %6s %6s" group need bound setup leaving scan shift "at SS"]
set shifts [dict create]
foreach {group patterns} $port_groups {
  set items [group_rows $group]
  if {[llength $items] == 0 || ![dict exists $leaving $group]} {
    continue
  }
  set clock [dict get [lindex $items 0] clock]
  set ratio [dict get $scale $clock slow]
  set entries [dict values [dict get $leaving $group]]
  set need [expr {max(0.0, -[least [values $items free]], -[least [values $items slow_free]] / $ratio)}]
  set by_setup [expr {[least [values $items setup_free]] / $ratio}]
  set by_leaving [least [concat [values $entries hold] [lmap value [values $entries slow_hold] {expr {$value / $ratio}}]]]
  set limits [list $need [dict get $earliest $group] $by_setup]
  if {$by_leaving ne {}} {
    lappend limits $by_leaving
  }
  set shift [expr {max(0.0, [least $limits])}]
  dict set shifts $group $shift
  puts [format "%-12s %6.1f %6.1f %6.1f %7s %6s %6.1f %6.1f" $group $need [dict get $earliest $group] $by_setup \
    [number $by_leaving] [number [least [values $entries hold_scan]]] $shift [expr {$shift * $ratio}]]
}

# Hold cells a bit
# The fewest cells of one master that leave no port short of hold at FF and SS, with the mean delay a cell
# measured above, and the setup at SS that is then left on the path to the same register.
proc cells_needed {items shift ratio master} {
  lassign [dict get $::cell_delay $master] area fast slow
  set counts {}
  set setup {}
  foreach item $items {
    set short_fast [expr {-([dict get $item free] + $shift)}]
    set short_slow [expr {-([dict get $item slow_free] + $shift * $ratio)}]
    set count [expr {max(0, int(ceil($short_fast / $fast - 1e-6)), int(ceil($short_slow / $slow - 1e-6)))}]
    lappend counts $count
    lappend setup [expr {[dict get $item end_setup_free] - $shift * $ratio - $count * $slow}]
  }
  list [tcl::mathop::+ {*}$counts] [expr {[tcl::mathop::+ {*}$counts] * $area}] [least $setup]
}

if {![dict exists $cell_delay BUFx4_ASAP7_75t_R]} {
  fail "no delay of BUFx4_ASAP7_75t_R, so no cell counts"
  set shifts {}
}
puts ""
puts "Hold cells for no port short of hold at FF and SS, and the worst setup at SS then left on the same path"
puts "  now      the hold buffers on the worst FF paths today, each once (stand-ins for port buffers left out)"
puts "  least    the fewest cells of one master with today's clock; shifted: with the shift above"
puts "  best     the master of the least area, among BUFx2, BUFx4 and HB1xp67 to HB4xp67 of RVT"
puts ""
puts [format "%-12s %-14s %-9s %7s %9s %7s %8s %7s" group case master "a port" "um2/port" cells "um2" setup]
foreach {group patterns} $port_groups {
  set items [group_rows $group]
  if {![dict exists $shifts $group]} {
    continue
  }
  set clock [dict get [lindex $items 0] clock]
  set ratio [dict get $scale $clock slow]
  set ports [llength $items]
  set instances [dict create]
  foreach item $items {
    foreach instance [dict get $item holds] {
      dict set instances $instance 1
    }
  }
  set now [dict size $instances]
  set now_area 0.0
  set now_masters [dict create]
  foreach instance [dict keys $instances] {
    set master [[[$block findInst $instance] getMaster] getName]
    dict incr now_masters [regsub {_ASAP7_75t_.*$} $master {}]
    set now_area [expr {$now_area + [area_of $master]}]
  }
  switch [dict size $now_masters] {
    0 {set now_master -}
    1 {set now_master [lindex [dict keys $now_masters] 0]}
    default {set now_master mixed}
  }
  puts [format "%-12s %-14s %-9s %7.2f %9.4f %7d %8.2f %7s" $group now $now_master [expr {$now / double($ports)}] \
    [expr {$now_area / $ports}] $now $now_area [number [least [values $items end_setup]]]]
  foreach shift [list 0.0 [dict get $shifts $group]] case [list least [format "shifted %.1f" [dict get $shifts $group]]] {
    set best {}
    foreach master [dict keys $cell_delay] {
      set result [concat [list $master] [cells_needed $items $shift $ratio $master]]
      if {$best eq {} || [lindex $result 2] < [lindex $best 2]} {
        set best $result
      }
    }
    foreach result [list [concat [list BUFx4_ASAP7_75t_R] [cells_needed $items $shift $ratio BUFx4_ASAP7_75t_R]] $best] {
      lassign $result master count area setup
      puts [format "%-12s %-14s %-9s %7.2f %9.4f %7d %8.2f %7.1f" "" $case [regsub {_ASAP7_75t_R$} $master {}] \
        [expr {$count / double($ports)}] [expr {$area / $ports}] $count $area $setup]
    }
  }
}

# Verdict
puts ""
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures] > 0} {
  puts "PORT HOLD FAIL: [llength $failures] faults on $database"
  exit 1
}
puts "PORT HOLD PASS: [dict size $rows] ports in [expr {[llength $port_groups] / 2}] groups, every path read"
