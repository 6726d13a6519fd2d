# Spare cell clusters after global placement

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
read_db $build_dir/3_2_global_place.odb
source $flow_dir/settings.tcl
source $flow_dir/spare_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The reach is judged on legal places, since legalization moves cells out of the fences.
detailed_placement
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Places that a cluster may not cover: the feedthrough fences and the macros with their 2 um halo, each
# widened by half a cluster so that no spare lands in them.
set cluster_half_width [expr {round(1.5 * $dbu)}]
set cluster_half_height [expr {round(0.75 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] - $cluster_half_width}] [expr {[$box yMin] - $cluster_half_height}] \
      [expr {[$box xMax] + $cluster_half_width}] [expr {[$box yMax] + $cluster_half_height}]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo - $cluster_half_width}] \
      [expr {[$box yMin] - $halo - $cluster_half_height}] [expr {[$box xMax] + $halo + $cluster_half_width}] \
      [expr {[$box yMax] + $halo + $cluster_half_height}]]
  }
}

proc legal_site {x y} {
  if {$x - $::cluster_half_width < [$::core xMin] || $x + $::cluster_half_width > [$::core xMax] ||
      $y - $::cluster_half_height < [$::core yMin] || $y + $::cluster_half_height > [$::core yMax]} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Candidate sites on a 1 um grid
set pitch [expr {round(1.0 * $dbu)}]
set columns [expr {([$core xMax] - $core_x) / $pitch}]
set lines [expr {([$core yMax] - $core_y) / $pitch}]
set candidates {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + $column * $pitch + $pitch / 2}]
    set y [expr {$core_y + $line * $pitch + $pitch / 2}]
    if {[legal_site $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}
puts "Spares: [llength $candidates] candidate sites"

proc nearest_candidate {x y} {
  set best {}
  set best_distance {}
  foreach candidate $::candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters for the control logic
# The units whose control is most likely to need a fix get clusters of their own, placed at the centres of
# groups of their registers (k-means, started from registers evenly spaced in x). The copy engine's line
# data and frame registers are storage, not control, and are left out of its groups.
set control_units {
  u_regs     {u_regs.*}     {}                                              2
  u_queue    {u_queue.*}    {}                                              2
  u_quiesce  {u_quiesce.*}  {}                                              2
  u_bitmap   {u_bitmap.*}   {}                                              3
  u_copy     {u_copy.*}     {*data_q* u_copy.dst_high_q* u_copy.poison*}    4
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {unit pattern excluded count} $control_units {
    if {[string match $pattern $name]} {
      set skip 0
      foreach exclusion $excluded {
        if {[string match $exclusion $name]} {
          set skip 1
        }
      }
      if {!$skip} {
        dict lappend registers $unit [centre $inst]
      }
    }
  }
}

proc kmeans {points count} {
  set points [lsort -integer -index 0 $points]
  set means {}
  for {set k 0} {$k < $count} {incr k} {
    lappend means [lindex $points [expr {(2 * $k + 1) * [llength $points] / (2 * $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance {}
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $means $k] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    foreach sum $sums mean $means {
      lassign $sum sx sy n
      if {$n == 0} {
        lappend moved $mean
      } else {
        lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
    if {$moved eq $means} {
      break
    }
    set means $moved
  }
  return $means
}

set sites {}
foreach {unit pattern excluded count} $control_units {
  if {![dict exists $registers $unit]} {
    error "spares: no register of $unit"
  }
  foreach mean [kmeans [dict get $registers $unit] $count] {
    set site [nearest_candidate {*}$mean]
    lappend sites [list {*}$site $unit]
    puts [format "Spares: %-10s %5d registers  site %.1f %.1f um" $unit [llength [dict get $registers $unit]] \
      [expr {double([lindex $site 0] - $core_x) / $dbu}] [expr {double([lindex $site 1] - $core_y) / $dbu}]]
  }
}

# Clusters for reach
# Every placed cell outside the fences, and every signal pin where a port buffer will stand, must lie
# within reach of a cluster. Cells are counted in 1 um bins, and sites are added greedily where they
# cover the most cells not yet in reach. A site that the later ones made redundant is then dropped. The
# planning reach is 22 um between bin centres, which leaves 3 um of the 25 um target for the bins, the
# cluster's own size and legalization.
set reach [expr {round(22.0 * $dbu)}]
set bins [dict create]
proc add_point {x y} {
  set column [expr {($x - $::core_x) / $::pitch}]
  set line [expr {($y - $::core_y) / $::pitch}]
  dict incr ::bins "$column $line"
}
proc in_fence {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  if {![in_fence $x $y]} {
    add_point $x $y
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
  if {![in_fence $x $y]} {
    add_point $x $y
  }
}

proc bin_centre {bin} {
  lassign $bin column line
  return [list [expr {$::core_x + $column * $::pitch + $::pitch / 2}] [expr {$::core_y + $line * $::pitch + $::pitch / 2}]]
}

# Sites and bins share the 1 um grid, so a site reaches the bins within a fixed set of steps.
set reach_steps [expr {$reach / $pitch}]
set steps {}
for {set dc [expr {-$reach_steps}]} {$dc <= $reach_steps} {incr dc} {
  for {set dl [expr {-$reach_steps}]} {$dl <= $reach_steps} {incr dl} {
    if {abs($dc) + abs($dl) <= $reach_steps} {
      lappend steps [list $dc $dl]
    }
  }
}

proc bins_in_reach {x y} {
  set column [expr {($x - $::core_x) / $::pitch}]
  set line [expr {($y - $::core_y) / $::pitch}]
  set found {}
  foreach step $::steps {
    lassign $step dc dl
    set bin "[expr {$column + $dc}] [expr {$line + $dl}]"
    if {[dict exists $::bins $bin]} {
      lappend found $bin
    }
  }
  return $found
}

set all_bins $bins
foreach site $sites {
  foreach bin [bins_in_reach [lindex $site 0] [lindex $site 1]] {
    dict unset bins $bin
  }
}

# Candidates and the bins that each would cover
set covers [dict create]
set covered_by [dict create]
set gains [dict create]
set index 0
foreach candidate $candidates {
  set list [bins_in_reach {*}$candidate]
  if {[llength $list] > 0} {
    dict set covers $index $list
    set gain 0
    foreach bin $list {
      dict lappend covered_by $bin $index
      incr gain [dict get $bins $bin]
    }
    dict set gains $index $gain
  }
  incr index
}

while {[dict size $bins] > 0} {
  set best {}
  set best_gain 0
  dict for {index gain} $gains {
    if {$gain > $best_gain} {
      set best $index
      set best_gain $gain
    }
  }
  if {$best eq {}} {
    foreach bin [lrange [dict keys $bins] 0 40] {
      lassign [bin_centre $bin] bx by
      puts [format "Spares: out of reach %.1f %.1f um" [expr {double($bx - $core_x) / $dbu}] [expr {double($by - $core_y) / $dbu}]]
    }
    error "spares: [dict size $bins] bins of cells are out of reach of every site"
  }
  lassign [lindex $candidates $best] x y
  lappend sites [list $x $y reach]
  foreach bin [dict get $covers $best] {
    if {![dict exists $bins $bin]} {
      continue
    }
    set count [dict get $bins $bin]
    dict unset bins $bin
    foreach other [dict get $covered_by $bin] {
      dict incr gains $other [expr {-$count}]
    }
  }
}
set bins $all_bins
set site_bins {}
set cover_count [dict create]
foreach site $sites {
  set list [bins_in_reach [lindex $site 0] [lindex $site 1]]
  lappend site_bins $list
  foreach bin $list {
    dict incr cover_count $bin
  }
}
for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
  if {[lindex $sites $index 2] ne "reach"} {
    continue
  }
  set needed 0
  foreach bin [lindex $site_bins $index] {
    if {[dict get $cover_count $bin] < 2} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach bin [lindex $site_bins $index] {
      dict incr cover_count $bin -1
    }
    set sites [lreplace $sites $index $index]
    set site_bins [lreplace $site_bins $index $index]
  }
}
puts "Spares: [llength $sites] clusters"

# Clusters for a change at one unit
# Where SPARE_TAKEN_COUNT is given, the layout must keep every cell in reach once a change has taken that many
# clusters nearest the unit SPARE_TAKEN_UNIT, as the settle floor took 8 near the register unit. Those clusters
# are set aside and the bins that then lose their cover get sites of their own, until the nearest clusters,
# new ones included, can all be taken.
proc unit_centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no register matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc nearest_sites {sites x y count} {
  set ranked {}
  set index 0
  foreach site $sites {
    lappend ranked [list $index [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]]
    incr index
  }
  return [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

set taken_count [expr {[info exists ::env(SPARE_TAKEN_COUNT)] ? $::env(SPARE_TAKEN_COUNT) : 0}]
if {$taken_count > 0} {
  lassign [unit_centre $::env(SPARE_TAKEN_UNIT)] unit_x unit_y
  for {set round 1} {1} {incr round} {
    set taken [nearest_sites $sites $unit_x $unit_y $taken_count]
    set open $all_bins
    set index 0
    foreach site $sites {
      if {$index ni $taken} {
        foreach bin [bins_in_reach [lindex $site 0] [lindex $site 1]] {
          dict unset open $bin
        }
      }
      incr index
    }
    puts "Spares: round $round, [dict size $open] bins out of reach with the $taken_count clusters nearest $::env(SPARE_TAKEN_UNIT) taken"
    if {[dict size $open] == 0} {
      break
    }
    if {$round > 8} {
      error "spares: no cover with the clusters nearest $::env(SPARE_TAKEN_UNIT) taken after $round rounds"
    }

    # greedy cover of the open bins, from the legal sites on the bins' grid
    set open_gains [dict create]
    dict for {bin count} $open {
      lassign $bin column line
      foreach step $steps {
        lassign $step dc dl
        dict incr open_gains "[expr {$column + $dc}] [expr {$line + $dl}]" $count
      }
    }
    while {[dict size $open] > 0} {
      set best {}
      set best_gain 0
      dict for {position gain} $open_gains {
        if {$gain > $best_gain} {
          set best $position
          set best_gain $gain
        }
      }
      if {$best eq {}} {
        error "spares: [dict size $open] bins are out of reach of every site"
      }
      lassign [bin_centre $best] x y
      if {![legal_site $x $y]} {
        dict unset open_gains $best
        continue
      }
      lappend sites [list $x $y taken]
      foreach bin [bins_in_reach $x $y] {
        if {![dict exists $open $bin]} {
          continue
        }
        set count [dict get $open $bin]
        dict unset open $bin
        lassign $bin column line
        foreach step $steps {
          lassign $step dc dl
          dict incr open_gains "[expr {$column + $dc}] [expr {$line + $dl}]" [expr {-$count}]
        }
      }
    }
  }
  puts "Spares: [llength $sites] clusters, with cover for the $taken_count nearest $::env(SPARE_TAKEN_UNIT) taken"
}

# Cells
# A cluster's cells fill five rows around its site, about 2 um wide, in the order of the contents list,
# and are legalized with the rest. The narrow shape fits the 4 um column between the copy buffer's east
# halo and the east fence. Gates and tie cells are kept from repair from here on.
# Registers stay free until the clock tree is built, since the tree builder will not clock a register
# that may not be touched.
set clock_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set cluster 0
foreach site $sites {
  lassign $site x y purpose
  set tie_high [odb::dbInst_create $block [$db findMaster [lindex $spare_cells [expr {[lsearch -exact $spare_cells tie_high] + 1}]]] \
    [spare_name $cluster tie_high]]
  set tie_low [odb::dbInst_create $block [$db findMaster [lindex $spare_cells [expr {[lsearch -exact $spare_cells tie_low] + 1}]]] \
    [spare_name $cluster tie_low]]
  set high_net [odb::dbNet_create $block [spare_tie_net $cluster high]]
  set low_net [odb::dbNet_create $block [spare_tie_net $cluster low]]
  [$tie_high findITerm H] connect $high_net
  [$tie_low findITerm L] connect $low_net

  set row_widths {0 0 0 0 0}
  set cells {}
  foreach {role master_name level} $spare_cells {
    if {$role eq "tie_high"} {
      set inst $tie_high
    } elseif {$role eq "tie_low"} {
      set inst $tie_low
    } else {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master [spare_name $cluster $role]]
      set tie_net [expr {$level eq "high" ? $high_net : $low_net}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_en_net }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
    }

    # shortest row first
    set row 0
    for {set r 1} {$r < 5} {incr r} {
      if {[lindex $row_widths $r] < [lindex $row_widths $row]} {
        set row $r
      }
    }
    lappend cells [list $inst $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [[$inst getMaster] getWidth]}]
  }

  set base_y [expr {$y - 5 * $row_height / 2}]
  foreach cell $cells {
    lassign $cell inst row offset
    set left [expr {$x - [lindex $row_widths $row] / 2 + $offset}]
    set left [expr {$left - ($left - $core_x) % $site_width}]
    set bottom [expr {$base_y + $row * $row_height}]
    set bottom [expr {$bottom - ($bottom - $core_y) % $row_height}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "Spares: cluster %2d  %-9s at %6.1f %6.1f um" $cluster $purpose \
    [expr {double($x - $core_x) / $dbu}] [expr {double($y - $core_y) / $dbu}]]
  incr cluster
}
global_connect

# Legalized with the rest, then held where they are
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $build_dir/3_3_spares.odb
