# Spare cells of a layout: area, clusters, tie nets, completeness, spares in use and reach to the nearest cluster

proc stop {reason} {
  puts "SPARES FAIL: $reason"
  exit 1
}

set reasons {}
proc reason {text} {
  lappend ::reasons $text
}

# A count with its first few names, for the verdict
proc summary {count one many names} {
  set shown [lrange $names 0 2]
  if {$count > [llength $shown]} {
    lappend shown "[expr {$count - [llength $shown]}] more"
  }
  return "$count [expr {$count == 1 ? $one : $many}] ([join $shown {, }])"
}

# Inputs
foreach name {STAGE_DB SPARE_REFERENCE_AREA} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
set database $::env(STAGE_DB)
set reference_area $::env(SPARE_REFERENCE_AREA)
if {![string is double -strict $reference_area] || $reference_area <= 0} {
  stop "SPARE_REFERENCE_AREA is not an area: $reference_area"
}
set reach_limit 25.0
set limit_given 0
if {[info exists ::env(REACH_LIMIT)] && $::env(REACH_LIMIT) ne ""} {
  set reach_limit $::env(REACH_LIMIT)
  set limit_given 1
  if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
    stop "REACH_LIMIT is not a distance: $reach_limit"
  }
}
set change_file ""
if {[info exists ::env(SPARE_CHANGE)] && $::env(SPARE_CHANGE) ne ""} {
  set change_file $::env(SPARE_CHANGE)
}

# Clusters taken near a unit, both given or neither
set taken_unit ""
set taken_count 0
set unit_given [expr {[info exists ::env(SPARE_TAKEN_UNIT)] && $::env(SPARE_TAKEN_UNIT) ne ""}]
set count_given [expr {[info exists ::env(SPARE_TAKEN_COUNT)] && $::env(SPARE_TAKEN_COUNT) ne ""}]
if {$unit_given != $count_given} {
  stop "SPARE_TAKEN_UNIT and SPARE_TAKEN_COUNT must be given together"
}
if {$unit_given} {
  set taken_unit $::env(SPARE_TAKEN_UNIT)
  set taken_count $::env(SPARE_TAKEN_COUNT)
  if {![string is integer -strict $taken_count] || $taken_count <= 0} {
    stop "SPARE_TAKEN_COUNT is not a count of clusters: $taken_count"
  }
}

# The 25 um reach was set for a layout whose clusters are all complete. After a metal-only change it is
# still measured and a miss is printed, but it fails the check only when REACH_LIMIT is given.
set reach_applied [expr {$change_file eq "" || $limit_given}]

set share_low 1.0
set share_high 2.0
set halo 2.0

set cluster_file flow/spare_cells.tcl
if {![file readable $cluster_file]} {
  stop "cannot read $cluster_file"
}
source $cluster_file
if {![info exists spare_cells] || [llength $spare_cells] % 3 != 0 || [info commands spare_name] eq "" ||
    [info commands spare_tie_net] eq ""} {
  stop "$cluster_file gives no list of role, master and level, or no spare_name or spare_tie_net"
}

# Change list
set moves {}
set new_nets {}
if {$change_file ne ""} {
  set moves_file metal/pin_moves.tcl
  if {![file readable $moves_file]} {
    stop "cannot read $moves_file"
  }
  source $moves_file
  if {[catch {parse_pin_moves $change_file} parsed]} {
    stop $parsed
  }
  lassign $parsed moves new_nets
  set unparsed {}
  foreach entry [change_lines $change_file] {
    lassign $entry number fields
    if {[llength $fields] != 2 || ([lindex $fields 0] ne "net" && [split_pin [lindex $fields 0]] eq {})} {
      lappend unparsed $number
    }
  }
  if {[llength $unparsed] > 0} {
    stop "$change_file: line [join $unparsed {, }] neither INSTANCE/PIN NET nor net NAME"
  }
  if {[llength $moves] == 0} {
    stop "$change_file holds no pin move"
  }
}

if {![file readable $database]} {
  stop "cannot read $database"
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Roles
set roles [dict create]
foreach {role master level} $spare_cells {
  if {[$db findMaster $master] eq "NULL"} {
    stop "$cluster_file: master $master of $role is not in the libraries"
  }
  if {$level ni {high low -}} {
    stop "$cluster_file: level '$level' of $role is neither high, low nor -"
  }
  dict set roles $role [list $master $level]
}
foreach role {tie_high tie_low} {
  if {![dict exists $roles $role]} {
    stop "$cluster_file has no role $role"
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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_state {net} {
  expr {$net eq "NULL" ? "open" : "on [$net getName]"}
}

# Pins that the change list moves, keyed INSTANCE/PIN
set change_pins [dict create]
proc moved {iterm} {
  dict exists $::change_pins [pin_name $iterm]
}

# Loads of a net: input pins and output ports
proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

proc net_driver {net} {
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

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Repair may rebuffer a scan net with inverters, so a scan path passes through inverters as well.
proc in_scan_path {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {(([$box xMin] + [$box xMax]) / 2.0 - $::core_x) / $::dbu}] \
    [expr {(([$box yMin] + [$box yMax]) / 2.0 - $::core_y) / $::dbu}]
}

# Spares
# Cluster k's cells are found by the names that flow/spare_cells.tcl gives them. Any other instance named
# spare_* is a fault.
set clusters [dict create]
set members_by_name [dict create]
set strays {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  if {[regexp {^spare_([0-9]+)_(.+)$} $name -> number role] && [dict exists $roles $role] \
      && [spare_name [scan $number %d] $role] eq $name} {
    dict set clusters [scan $number %d] $role $inst
    dict set members_by_name $name [scan $number %d]
  } else {
    lappend strays $name
  }
}
if {[llength $spares] == 0} {
  stop "no spare cell in $database"
}
if {[llength $strays] > 0} {
  reason [summary [llength $strays] "spare-named instance with no role" "spare-named instances with no role" $strays]
}

# Pin moves against the layout
# A spare is in use when the change list moves one of its pins. The moved pins are judged against the list,
# and every other pin of the spare as before.
set move_faults {}
set in_use [dict create]
foreach move $moves {
  lassign $move instance pin net
  set label $instance/$pin
  if {[dict exists $change_pins $label]} {
    lappend move_faults "$label moved twice"
    continue
  }
  dict set change_pins $label $net
  set inst [$block findInst $instance]
  if {[string match spare_* $instance] && ![dict exists $members_by_name $instance]} {
    lappend move_faults "$label: $instance is not a spare of the layout"
    continue
  }
  if {$inst eq "NULL"} {
    lappend move_faults "$label: $instance is not in the layout"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend move_faults "$label: $instance ([[$inst getMaster] getName]) has no pin $pin"
    continue
  }
  if {[dict exists $members_by_name $instance]} {
    dict set in_use $instance [dict get $members_by_name $instance]
  }
  set actual [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
  if {$actual ne $net} {
    set wanted [expr {$net eq "-" ? "open" : $net}]
    set found [expr {$actual eq "-" ? "is open" : "is on $actual"}]
    lappend move_faults "$label $found, not $wanted as listed"
  }
}
foreach net $new_nets {
  if {[$block findNet $net] eq "NULL"} {
    lappend move_faults "new net $net is not in the layout"
  }
}

# Area
set spare_area 0.0
set by_master [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set spare_area [expr {$spare_area + [area_um2 $master]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

proc group_digits {value} {
  set text [format %.1f $value]
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

puts "Spare cells in $database"
puts [format "  %-24s %6s %11s" cell count "area (um2)"]
set spare_count 0
foreach master_name [lsort [dict keys $by_master]] {
  set count [dict get $by_master $master_name]
  incr spare_count $count
  puts [format "  %-24s %6d %11.3f" $master_name $count [expr {$count * [area_um2 [$db findMaster $master_name]]}]]
}
puts [format "  %-24s %6d %11.3f" total $spare_count $spare_area]
puts ""
set layout_share [expr {100.0 * $spare_area / $cell_area}]
set reference_share [expr {100.0 * $spare_area / $reference_area}]
puts [format "Standard-cell area of the layout, fill and tap cells not counted: %s um2, of which %.1f um2 (%.2f%%) are spares" \
  [group_digits $cell_area] $spare_area $layout_share]
puts "Standard-cell area without the spares: [group_digits [expr {$cell_area - $spare_area}]] um2"
puts [format "Spare area against the reference cell area of %s um2: %.2f%%, target %g%% to %g%%" \
  [group_digits $reference_area] $reference_share $share_low $share_high]
if {$reference_share < $share_low || $reference_share > $share_high} {
  reason [format "spare share %.2f%% of the reference area outside %g%% to %g%%" $reference_share $share_low $share_high]
}

# Fences and macro halos
# Spares must keep out of the fence regions and of the 2 um halo around every macro.
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list "fence [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list "halo of [$inst getName]" [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set intruders {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in the $what"
      break
    }
  }
}

# Nets of the scan_en tree, with their polarity
# Repair builds the tree from buffers and inverter pairs, so a net counts as scan_en only after an even number
# of inverters.
set scan_enable_nets [dict create]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  stop "no scan_en port with a net in $database"
}
set pending [list [list [$scan_enable_port getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {[dict exists $scan_enable_nets [$net getName]]} {
    continue
  }
  dict set scan_enable_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set polarity $inverted
    } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
      set polarity [expr {!$inverted}]
    } else {
      continue
    }
    foreach output [signal_iterms $inst OUTPUT] {
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $polarity]
      }
    }
  }
}

# The port that a register's clock comes from, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set inst [$driver getInst]
    set inputs [signal_iterms $inst INPUT]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1 && [[[lindex $inputs 0] getMTerm] getName] eq "A"} {
      set input [lindex $inputs 0]
    } else {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Scan chain neighbours: what drives an SI through buffers, and what a QN reaches through them
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {[string match {scan_in*} $driver] ? "ok" : "driven by port $driver"}]
    }
    if {$kind eq ""} {
      return "no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return "ok"
    }
    if {![in_scan_path $inst]} {
      return "driven by [pin_name $driver]"
    }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  }
  return "no driver"
}

proc scan_sinks {net} {
  set good 0
  set bad {}
  set pending [list $net]
  for {set step 0} {$step < 256 && [llength $pending] > 0} {incr step} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [net_loads $net] {
      lassign $load kind load
      if {$kind eq "port"} {
        if {[string match {scan_out*} $load]} { incr good } else { lappend bad "port $load" }
        continue
      }
      set inst [$load getInst]
      if {[moved $load]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
        incr good
      } elseif {[in_scan_path $inst]} {
        foreach output [signal_iterms $inst OUTPUT] {
          lappend pending [$output getNet]
        }
      } else {
        lappend bad [pin_name $load]
      }
    }
  }
  return [list $good $bad]
}

# Clusters
# A cluster is complete when every role is there with its master and placed, every gate input and register
# D is on the cluster's tie net of its level, every gate output is open, and the registers sit in a scan
# chain with SE from the scan_en tree and CLK from a clock port.
set clock_ports {clk lite_clk}
set expected_loads [dict create high 0 low 0]
dict for {role entry} $roles {
  lassign $entry master_name level
  set master [$db findMaster $master_name]
  if {$level eq "-"} {
    continue
  }
  if {[$master isSequential]} {
    dict incr expected_loads $level
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        dict incr expected_loads $level
      }
    }
  }
}

set untied {}
set incomplete {}
set cluster_rows {}
set tie_rows {}
set complete_centres {}
set register_count 0
set registers_connected 0
set kept 0
set keep_count 0
set registers_kept 0
foreach number [lsort -integer [dict keys $clusters]] {
  set members [dict get $clusters $number]
  set cluster [string range [spare_name $number ""] 0 end-1]
  set faults {}
  set xs 0.0
  set ys 0.0
  dict for {role inst} $members {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {$xs / [dict size $members]}]
  set y [expr {$ys / [dict size $members]}]

  set tie_nets [dict create]
  foreach level {high low} {
    dict set tie_nets $level [$block findNet [spare_tie_net $number $level]]
  }

  dict for {role entry} $roles {
    lassign $entry master_name level
    if {![dict exists $members $role]} {
      lappend faults "$role missing"
      continue
    }
    set inst [dict get $members $role]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      lappend faults "$role is [$master getName], not $master_name"
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$role not placed"
    }

    # tie cells
    if {$level eq "-"} {
      incr keep_count
      incr kept [$inst isDoNotTouch]
      set tie_level [expr {$role eq "tie_high" ? "high" : "low"}]
      set tie_net [dict get $tie_nets $tie_level]
      set output [lindex [signal_iterms $inst OUTPUT] 0]
      if {![moved $output] && ($tie_net eq "NULL" || [$output getNet] ne $tie_net)} {
        lappend faults "$role output not on [spare_tie_net $number $tie_level] ([net_state [$output getNet]])"
      }
      continue
    }

    set tie_net [dict get $tie_nets $level]
    set tie_name [spare_tie_net $number $level]
    if {[$master isSequential]} {
      incr register_count
      incr registers_kept [$inst isDoNotTouch]
      set register_faults {}
      set data [$inst findITerm D]
      if {![moved $data] && ([$data getNet] eq "NULL" || [$data getNet] ne $tie_net)} {
        lappend untied "$name/D"
        lappend register_faults "D not on $tie_name ([net_state [$data getNet]])"
      }
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || ![dict exists $scan_enable_nets [$enable getName]]} {
        lappend register_faults "SE not from scan_en ([net_state $enable])"
      } elseif {[dict get $scan_enable_nets [$enable getName]]} {
        lappend register_faults "SE on inverted scan_en ([net_state $enable])"
      }
      set source [scan_source [[$inst findITerm SI] getNet]]
      if {$source ne "ok"} {
        lappend register_faults "SI not in a scan chain ($source)"
      }
      lassign [scan_sinks [[$inst findITerm QN] getNet]] good bad
      if {$good == 0 || [llength $bad] > 0} {
        lappend register_faults "QN reaches [expr {$good == 0 ? "no scan input" : "[lindex $bad 0]"}]"
      }
      set port [clock_port [[$inst findITerm CLK] getNet]]
      if {[lindex $port 0] ni $clock_ports} {
        lappend register_faults "CLK not from [join $clock_ports { or }]"
      }
      if {[llength $register_faults] == 0} {
        incr registers_connected
      }
      foreach fault $register_faults {
        lappend faults "$role $fault"
      }
      continue
    }

    incr keep_count
    incr kept [$inst isDoNotTouch]
    foreach iterm [signal_iterms $inst INPUT] {
      if {[moved $iterm]} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne $tie_net} {
        lappend untied [pin_name $iterm]
        lappend faults "$role/[[$iterm getMTerm] getName] not on $tie_name ([net_state [$iterm getNet]])"
      }
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
      if {[moved $iterm]} {
        continue
      }
      set loads [llength [net_loads [$iterm getNet]]]
      if {$loads > 0} {
        lappend faults "$role/[[$iterm getMTerm] getName] drives $loads [expr {$loads == 1 ? "load" : "loads"}]"
      }
    }
  }

  # Loads outside the cluster on its tie nets
  set load_counts {}
  foreach level {high low} {
    set net [dict get $tie_nets $level]
    set loads [net_loads $net]
    lappend load_counts [llength $loads]
    foreach load $loads {
      lassign $load kind load
      if {$kind eq "pin" && [moved $load]} {
        continue
      }
      if {$kind eq "port" || ![string match ${cluster}_* [[$load getInst] getName]]} {
        lappend faults "[spare_tie_net $number $level] also drives [expr {$kind eq "port" ? "port $load" : [pin_name $load]}]"
      }
    }
  }

  lappend tie_rows [list $cluster [spare_tie_net $number high] [lindex $load_counts 0] [spare_tie_net $number low] \
    [lindex $load_counts 1]]
  set used 0
  dict for {role inst} $members {
    incr used [dict exists $in_use [$inst getName]]
  }
  if {[llength $faults] > 0} {
    set state incomplete
    lappend incomplete [list $cluster $faults]
  } elseif {$used > 0} {
    set state "in use"
  } else {
    set state complete
    lappend complete_centres [list $cluster $x $y]
  }
  lappend cluster_rows [list $cluster $x $y [dict size $members] $state]
}

# Regions of the plan (Floorplan, Regions), in um from the core's south-west corner
set regions {
  "West strip"   0   0  12 141
  "East strip" 200   0 212 141
  "Slot table"  12   0  85 104
  "South band"  85   0 200  16
  "Copy buffer" 99  18 198 102
  "North band"  12 104 200 141
}

proc region_of {x y} {
  set best {}
  foreach {name x0 y0 x1 y1} $::regions {
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$distance == 0} {
      return [list $name 0]
    }
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return $best
}

puts ""
puts "Clusters by region (centres in um from the core's south-west corner)"
set by_region [dict create]
foreach {name x0 y0 x1 y1} $regions {
  dict set by_region $name {}
}
set placed_rows {}
foreach row $cluster_rows {
  lassign $row label x y cells state
  lassign [region_of $x $y] region distance
  dict lappend by_region $region [regsub {^spare_} $label {}]
  lappend placed_rows [list $label $x $y $region $distance $cells $state]
}
puts [format "  %-12s %8s  %s" region clusters "cluster numbers"]
dict for {region labels} $by_region {
  puts [format "  %-12s %8d  %s" $region [llength $labels] [join $labels " "]]
}
puts ""
puts [format "  %-9s %8s %8s  %-13s %5s  %s" cluster x y region cells state]
set outside 0
foreach row $placed_rows {
  lassign $row label x y region distance cells state
  set mark [expr {$distance > 0 ? "*" : ""}]
  if {$distance > 0} {
    incr outside
  }
  puts [format "  %-9s %8.2f %8.2f  %-13s %5d  %s" $label $x $y "$region$mark" $cells $state]
}
if {$outside > 0} {
  puts "  * outside every region of the floorplan's table, counted with the nearest"
}

puts ""
puts "Tie nets (a complete cluster has [dict get $expected_loads high] loads on its high net and [dict get $expected_loads low] on its low net)"
puts [format "  %-9s %-20s %5s  %-20s %5s" cluster "high net" loads "low net" loads]
foreach row $tie_rows {
  puts [format "  %-9s %-20s %5d  %-20s %5d" {*}$row]
}
puts ""
if {[llength $untied] == 0 && $change_file ne ""} {
  puts "Every spare gate input and register D that the change list leaves alone is on its cluster's tie net\
    of the level that $cluster_file gives."
} elseif {[llength $untied] == 0} {
  puts "Every spare gate input and register D is on its cluster's tie net of the level that $cluster_file gives."
} else {
  puts "Spare inputs not on their tie net: [llength $untied]"
  foreach pin $untied {
    puts "  $pin"
  }
  reason [summary [llength $untied] "spare input not tied" "spare inputs not tied" $untied]
}
set data_rule [expr {$change_file eq "" ? "D tied low" : "D tied low or as listed"}]
puts "Registers in a scan chain with $data_rule, SE from scan_en and CLK from [join $clock_ports { or }]: $registers_connected of $register_count"
puts "Spare gates and tie cells marked dont_touch: $kept of $keep_count"
puts "Spare registers marked dont_touch, as they are from the clock tree on: $registers_kept of $register_count"

puts ""
puts "Incomplete clusters"
if {[llength $incomplete] == 0} {
  puts "  none of [dict size $clusters]"
} else {
  set names {}
  foreach entry $incomplete {
    lassign $entry label faults
    puts "  $label: [join $faults {, }]"
    lappend names "$label: [lindex $faults 0]"
  }
  reason [summary [llength $incomplete] "incomplete cluster" "incomplete clusters" $names]
}

if {[llength $intruders] > 0} {
  puts ""
  puts "Spares in a fence or a macro halo: [llength $intruders]"
  foreach text $intruders {
    puts "  $text"
  }
  reason [summary [llength $intruders] "spare in a fence or macro halo" "spares in a fence or macro halo" $intruders]
}

# Spares in use
if {$change_file ne ""} {
  puts ""
  set move_count [llength $moves]
  set net_count [llength $new_nets]
  puts "Change list $change_file: $move_count [expr {$move_count == 1 ? "pin move" : "pin moves"}],\
    $net_count [expr {$net_count == 1 ? "new net" : "new nets"}]"
  if {[llength $move_faults] == 0} {
    puts "  every pin move and new net is in the layout as listed"
  } else {
    puts "  not in the layout as listed: [llength $move_faults]"
    foreach text $move_faults {
      puts "    $text"
    }
    reason [summary [llength $move_faults] "pin move of the change list not in the layout" \
      "pin moves of the change list not in the layout" $move_faults]
  }

  set used_by_master [dict create]
  set used_by_cluster [dict create]
  foreach number [lsort -integer [dict keys $clusters]] {
    foreach role [dict keys $roles] {
      set inst [expr {[dict exists $clusters $number $role] ? [dict get $clusters $number $role] : "NULL"}]
      if {$inst ne "NULL" && [dict exists $in_use [$inst getName]]} {
        dict incr used_by_master [[$inst getMaster] getName]
        dict lappend used_by_cluster $number $role
      }
    }
  }
  puts ""
  puts "Spares in use and left, by cell"
  puts [format "  %-24s %6s %6s %6s" cell spares "in use" left]
  foreach master_name [lsort [dict keys $by_master]] {
    set count [dict get $by_master $master_name]
    set used [expr {[dict exists $used_by_master $master_name] ? [dict get $used_by_master $master_name] : 0}]
    puts [format "  %-24s %6d %6d %6d" $master_name $count $used [expr {$count - $used}]]
  }
  puts [format "  %-24s %6d %6d %6d" total $spare_count [dict size $in_use] [expr {$spare_count - [dict size $in_use]}]]
  puts ""
  puts "Spares in use by cluster"
  puts [format "  %-9s %6s  %s" cluster "in use" cells]
  foreach number [dict keys $used_by_cluster] {
    set roles_used [dict get $used_by_cluster $number]
    puts [format "  %-9s %6d  %s" [format spare_%02d $number] [llength $roles_used] [join $roles_used " "]]
  }
  puts ""
  puts "Complete clusters left: [llength $complete_centres] of [dict size $clusters]"
}

# Clusters taken near a unit
# The unit is placed at the mean centre of its registers. The complete clusters nearest to it count as used,
# and the reach is measured to the others.
if {$taken_unit ne ""} {
  set xs 0.0
  set ys 0.0
  set unit_registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [string match $taken_unit [$inst getName]]} {
      lassign [centre $inst] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr unit_registers
    }
  }
  if {$unit_registers == 0} {
    stop "no register in $database matches $taken_unit"
  }
  set unit_x [expr {$xs / $unit_registers}]
  set unit_y [expr {$ys / $unit_registers}]

  set by_distance {}
  foreach entry $complete_centres {
    lassign $entry label x y
    lappend by_distance [list $label $x $y [expr {abs($x - $unit_x) + abs($y - $unit_y)}]]
  }
  set by_distance [lsort -real -index 3 $by_distance]
  set taken [lrange $by_distance 0 [expr {$taken_count - 1}]]
  puts ""
  puts [format "Clusters taken: the %d complete clusters nearest %s, whose %d registers centre on (%.2f, %.2f)" \
    $taken_count $taken_unit $unit_registers $unit_x $unit_y]
  puts [format "  %-9s %8s %8s %9s" cluster x y "distance"]
  foreach entry $taken {
    puts [format "  %-9s %8.2f %8.2f %9.2f" {*}$entry]
  }
  if {[llength $taken] < $taken_count} {
    reason "only [llength $taken] complete clusters, fewer than the $taken_count taken near $taken_unit"
  }
  set complete_centres {}
  foreach entry [lrange $by_distance $taken_count end] {
    lappend complete_centres [lrange $entry 0 2]
  }
  puts "Complete clusters not taken: [llength $complete_centres]"
}

# Reach
# Every standard cell outside the fences counts, taps included. Fill cells, the spares themselves, members of
# a fence group and cells whose centre lies in a fence region are left out.
puts ""
if {$taken_unit ne ""} {
  set limit_text [expr {$reach_applied ? "limit %g um" : "measured against %g um, not applied"}]
  puts [format "Reach from each cell centre to the centre of the nearest complete cluster not taken (Manhattan, $limit_text)" \
    $reach_limit]
} elseif {$change_file eq ""} {
  puts [format "Reach from each cell centre to the centre of the nearest complete cluster (Manhattan, limit %g um)" $reach_limit]
} else {
  set limit_text [expr {$reach_applied ? "limit %g um" : "measured against %g um, not applied"}]
  puts [format "Reach from each cell centre to the centre of the nearest complete cluster left (Manhattan, $limit_text)" \
    $reach_limit]
}
set reach_miss ""
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $complete_centres] == 0 && $taken_unit ne ""} {
  puts "  not measured, since every complete cluster is taken"
  reason "no complete cluster left to measure reach from with $taken_count taken near $taken_unit"
} elseif {[llength $complete_centres] == 0} {
  puts "  not measured, since no cluster is complete"
  reason "no complete cluster to measure reach from"
} else {
  set measured 0
  set total 0.0
  set over 0
  set worst {}
  set worst_list {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getGroup] ne "NULL" \
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set fenced 0
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        set fenced 1
        break
      }
    }
    if {$fenced} {
      continue
    }
    set x [expr {double($cx - $core_x) / $dbu}]
    set y [expr {double($cy - $core_y) / $dbu}]
    set nearest {}
    foreach entry $complete_centres {
      lassign $entry label ux uy
      set distance [expr {abs($x - $ux) + abs($y - $uy)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $label]
      }
    }
    set distance [lindex $nearest 0]
    incr measured
    set total [expr {$total + $distance}]
    if {$distance > $reach_limit} {
      incr over
      lappend worst_list [list [$inst getName] $x $y $distance [lindex $nearest 1]]
    }
    if {$worst eq {} || $distance > [lindex $worst 3]} {
      set worst [list [$inst getName] $x $y $distance [lindex $nearest 1]]
    }
  }
  if {$measured == 0} {
    stop "no standard cell outside the fences to measure reach for"
  }
  lassign $worst name x y distance label
  puts "  cells measured: $measured, outside the fences, with taps and without fill cells or spares"
  puts [format "  worst: %s at (%.2f, %.2f), %.2f um from %s" $name $x $y $distance $label]
  puts [format "  mean: %.2f um" [expr {$total / $measured}]]
  puts [format "  over %g um: %d cells" $reach_limit $over]
  if {$over > 0} {
    set over_by_region [dict create]
    foreach entry $worst_list {
      lassign $entry name x y
      dict incr over_by_region [lindex [region_of $x $y] 0]
    }
    dict for {region count} $over_by_region {
      puts [format "    %-12s %6d" $region $count]
    }
    set farthest [lrange [lsort -real -decreasing -index 3 $worst_list] 0 4]
    puts "  farthest cells:"
    foreach entry $farthest {
      lassign $entry name x y distance label
      puts [format "    %-40s (%7.2f, %7.2f) %6.2f um from %s" $name $x $y $distance $label]
    }
    set text [format "%d cells over the reach of %g um, worst %.2f um" $over $reach_limit [lindex $worst 3]]
    if {$taken_unit ne ""} {
      set text [format "%d cells over the reach of %g um with %d clusters taken near %s, worst %.2f um (%s)" \
        $over $reach_limit $taken_count $taken_unit [lindex $worst 3] [lindex $worst 0]]
    }
    if {$reach_applied} {
      reason $text
    } else {
      set reach_miss $text
    }
  }
}

puts ""
if {$reach_miss ne ""} {
  puts "Reach missed: $reach_miss. The limit fails the check only when REACH_LIMIT is given."
}
if {[llength $reasons] == 0} {
  puts "SPARES PASS"
  exit 0
}
puts "SPARES FAIL: [join $reasons {, }]"
exit 1
