# Floorplan and scan check of a placed osuna_pme, from its database (STAGE_DB) or its DEF (DEF_FILE)

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
  set def_file {}
} else {
  if {[info exists ::env(DEF_FILE)]} {
    set def_file $::env(DEF_FILE)
  } else {
    set def_file $::env(BUILD_DIR)/4_place.def
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $def_file
}
puts "check_floorplan: [expr {$def_file eq {} ? $::env(STAGE_DB) : $def_file}]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {item passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-20s %s" $item $detail]
  } else {
    puts [format "FAIL  %-20s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Core, from the rows
set core_x0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$core_x0 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_x0 core_y0 core_x1 core_y1
  }
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]

# Macros by wrapper path
# Fill of a finished layout counts as free space.
set macros [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {(u_buffer[0-3]|u_meta|u_ram|u_port[01]_(even|odd))[./]u_macro$} [$inst getName] -> path]} {
      dict set macros $path $inst
    } else {
      dict set macros [$inst getName] $inst
    }
  } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set planned {
  u_buffer0 {fakeram_256x128 MY} u_buffer1 {fakeram_256x128 MY} u_buffer2 {fakeram_256x128 R0} u_buffer3 {fakeram_256x128 R0}
  u_meta {fakeram7_256x32 R0} u_ram {fakeram_256x64 R0}
  u_port0_even {fakeregfile_64x64 MY} u_port0_odd {fakeregfile_64x64 R0}
  u_port1_even {fakeregfile_64x64 MY} u_port1_odd {fakeregfile_64x64 R0}
}
set wrong {}
dict for {path plan} $planned {
  lassign $plan master orientation
  if {![dict exists $macros $path]} {
    lappend wrong "$path missing"
    continue
  }
  set inst [dict get $macros $path]
  if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orientation} {
    lappend wrong "$path [[$inst getMaster] getName] [$inst getOrient]"
  }
}
if {[dict size $macros] != 10} {
  lappend wrong "[dict size $macros] macros"
}
report macro_orientation [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "10 macros, copy buffer and bitmap pairs MY and R0, metadata and queue R0"}]

# Outline and utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
dict for {path inst} $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The core and die must be the ones fixed at RTL freeze, to the nanometre.
proc fixed_outline {} {
  source [file join $::flow_dir outline.tcl]
  return [list 0 0 $die_width $die_height $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
set die_box [$block getDieArea]
set measured [list [um [$die_box xMin]] [um [$die_box yMin]] [um [$die_box xMax]] [um [$die_box yMax]] \
  [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
set fixed [fixed_outline]
set outline_error 0.0
foreach value $measured planned $fixed {
  set outline_error [expr {max($outline_error, abs($value - $planned))}]
}
proc outline_text {box} {
  lassign $box die_x0 die_y0 die_x1 die_y1 core_x0 core_y0 core_x1 core_y1
  return [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
}
report outline [expr {$outline_error < 0.0005}] "[outline_text $measured]; fixed [outline_text $fixed]"

set aspect [expr {$core_width / $core_height}]
report aspect_ratio [expr {abs($aspect - 1.5) <= 0.01}] \
  [format "core %.3f x %.3f um, %.3f to 1 (1.5 +- 0.01)" $core_width $core_height $aspect]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
report utilization [expr {$utilization >= 45.0 && $utilization <= 65.0}] \
  [format "%.1f%% of the core (cells %.0f, macros %.0f um2), 45 to 65%% once placed from a 50%% start" \
    $utilization $cell_area $macro_area]

# Utilization by region, over the rows in each, with cells counted by their centre
proc macro_box {path} {
  global macros
  set box [[dict get $macros $path] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round(2.0 * $dbu)}]
set strip [expr {round(12.0 * $dbu)}]
if {[dict exists $macros u_meta] && [dict exists $macros u_buffer3] && [dict exists $macros u_ram]} {
  lassign [macro_box u_meta] meta_x0 meta_y0
  lassign [macro_box u_buffer3] - buffer_y0 buffer_x1 buffer_y1
  lassign [macro_box u_ram] - queue_y0
  set regions [list \
    slot_table [list [expr {$core_x0 + $strip}] $core_y0 [expr {$meta_x0 - $halo}] [expr {$queue_y0 - $halo}]] \
    south_band [list [expr {$meta_x0 - $halo}] $core_y0 [expr {$core_x1 - $strip}] [expr {$buffer_y0 - $halo}]] \
    copy_buffer [list [expr {$meta_x0 - $halo}] [expr {$buffer_y0 - $halo}] [expr {$core_x1 - $strip}] [expr {$buffer_y1 + $halo}]] \
    north_band [list [expr {$core_x0 + $strip}] [expr {$buffer_y1 + $halo}] [expr {$core_x1 - $strip}] $core_y1] \
    west_strip [list $core_x0 $core_y0 [expr {$core_x0 + $strip}] $core_y1] \
    east_strip [list [expr {$core_x1 - $strip}] $core_y0 $core_x1 $core_y1]]
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set dx [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
      set dy [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
      if {$dx > 0 && $dy > 0} {
        set row_area [expr {$row_area + [um $dx] * [um $dy]}]
      }
    }
    set area 0.0
    foreach inst $cells {
      set cbox [$inst getBBox]
      set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
      set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set area [expr {$area + [um [$cbox getDX]] * [um [$cbox getDY]]}]
      }
    }
    set share [expr {$row_area > 0 ? 100.0 * $area / $row_area : 0.0}]
    report "region_$name" [expr {$share <= 70.0}] [format "%.1f%% of %.0f um2 of rows (at most 70%%)" $share $row_area]
  }
} else {
  report regions 0 "the copy buffer, metadata or queue macro is missing"
}

# Halos, keep-outs and distance to the core edge
set problems {}
dict for {path inst} $macros {
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [$halo_box xMin] < $halo || [$halo_box yMin] < $halo || [$halo_box xMax] < $halo || [$halo_box yMax] < $halo} {
    lappend problems "$path halo under 2 um"
  }
}
report halos [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "2 um on every side of all 10 macros"}]

set intruders 0
set first_intruder {}
dict for {path inst} $macros {
  lassign [macro_box $path] x0 y0 x1 y1
  set x0 [expr {$x0 - $halo}]
  set y0 [expr {$y0 - $halo}]
  set x1 [expr {$x1 + $halo}]
  set y1 [expr {$y1 + $halo}]
  foreach inst $cells {
    set cbox [$inst getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      incr intruders
      if {$first_intruder eq {}} {
        set first_intruder "[$inst getName] in the halo of $path"
      }
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
      incr intruders
      if {$first_intruder eq {}} {
        set first_intruder "row [$row getName] in the halo of $path"
      }
    }
  }
}
report keep_outs [expr {$intruders == 0}] [expr {$intruders ? "$intruders cells or rows, such as $first_intruder" : "no cell or row within a macro or its halo"}]

set problems {}
set flush_tolerance [expr {round(0.05 * $dbu)}]
set edge_distance [expr {round(14.0 * $dbu)}]
dict for {path inst} $macros {
  lassign [macro_box $path] x0 y0 x1 y1
  foreach {side gap} [list west [expr {$x0 - $core_x0}] south [expr {$y0 - $core_y0}] east [expr {$core_x1 - $x1}] north [expr {$core_y1 - $y1}]] {
    if {abs($gap) > $flush_tolerance && $gap < $edge_distance} {
      lappend problems [format "%s %.3f um from the %s edge" $path [um $gap] $side]
    }
  }
}
report edge_distance [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems ", "] : "every macro flush with the core edge (within 50 nm) or at least 14 um from it"}]

set problems {}
set paths [dict keys $macros]
for {set i 0} {$i < [llength $paths]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $paths]} {incr j} {
    lassign [macro_box [lindex $paths $i]] ax0 ay0 ax1 ay1
    lassign [macro_box [lindex $paths $j]] bx0 by0 bx1 by1
    if {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0} {
      lappend problems "[lindex $paths $i] and [lindex $paths $j]"
    }
  }
}
report macro_overlap [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "none"}]

# Copy buffer channels
if {[llength [lsearch -all -regexp [dict keys $macros] {^u_buffer}]] == 4} {
  set low_channel [um [expr {[lindex [macro_box u_buffer2] 0] - [lindex [macro_box u_buffer0] 2]}]]
  set high_channel [um [expr {[lindex [macro_box u_buffer3] 0] - [lindex [macro_box u_buffer1] 2]}]]
  report copy_channels [expr {abs($low_channel - 14.0) < 0.06 && abs($high_channel - 14.0) < 0.06}] \
    [format "%.3f and %.3f um between the mirrored pairs (14)" $low_channel $high_channel]
}

# Pin sides
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set best {}
  foreach {side distance} $distances {
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $side $distance]
    }
  }
  return [lindex $best 0]
}
set sides {
  {snoop*} north {remap_*} north {s_axil_*} north {irq} north {clk} north {lite_clk} north {rst_n} north
  {lite_rst_n} north {scan_*} north {test_mode} north {m_axi_*} south {ft_in*} west {ft_out*} east
}
set misplaced {}
set unplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend unplaced $name
    continue
  }
  set wanted {}
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  incr count
  if {$wanted eq {} || [pin_side $bterm] ne $wanted} {
    lappend misplaced "$name on [pin_side $bterm]"
  }
}
report pin_sides [expr {![llength $misplaced] && ![llength $unplaced]}] \
  [expr {[llength $misplaced] || [llength $unplaced] ? "[llength $misplaced] misplaced, [llength $unplaced] unplaced: [lrange [concat $misplaced $unplaced] 0 4]" : "$count ports: snoop, remap, s_axil, irq, clocks, resets and scan north, m_axi south, ft_in west, ft_out east"}]

proc pin_x {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc pin_y {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# AXI4 groups along the south edge: AR, AW and B west of the copy buffer, R and W data under it
if {[dict exists $macros u_buffer0] && [dict exists $macros u_buffer3]} {
  set buffer_x0 [lindex [macro_box u_buffer0] 0]
  set buffer_x1 [lindex [macro_box u_buffer3] 2]
  set problems {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
      continue
    }
    if {[regexp {^m_axi_(ar|aw|b)} $name] && [pin_x $name] >= $buffer_x0} {
      lappend problems "$name under the copy buffer"
    }
    if {[regexp {^m_axi_(r|w)(data|strb)} $name] && ([pin_x $name] < $buffer_x0 - $halo || [pin_x $name] > $buffer_x1 + $halo)} {
      lappend problems "$name outside the copy buffer's span"
    }
  }
  report axi_groups [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems]: [lrange $problems 0 4]" : "AR, AW and B west of the copy buffer, R and W data under it"}]
}

# North pins clear of the macros flush with the north edge
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]] || [pin_side $bterm] ne "north"} {
    continue
  }
  set x [pin_x [$bterm getName]]
  dict for {path inst} $macros {
    lassign [macro_box $path] x0 y0 x1 y1
    if {abs($core_y1 - $y1) <= $flush_tolerance && $x > $x0 - $halo && $x < $x1 + $halo} {
      lappend problems "[$bterm getName] over $path"
    }
  }
}
report north_pins [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems]: [lrange $problems 0 4]" : "none over the bitmap and queue macros or their halos"}]

# Feedthrough order against the committed pin order
set order_file [open $flow_dir/ft_pin_order.txt]
set slots {}
while {[gets $order_file line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend slots $line
  }
}
close $order_file
set problems {}
set previous_y {}
foreach line $slots {
  lassign $line slot west east
  if {[$block findBTerm $west] eq "NULL" || [$block findBTerm $east] eq "NULL"} {
    lappend problems "slot $slot: no port $west or $east"
    continue
  }
  set west_y [pin_y $west]
  set east_y [pin_y $east]
  if {$west_y != $east_y} {
    lappend problems [format "%s at %.3f and %s at %.3f um" $west [um $west_y] $east [um $east_y]]
  }
  if {$previous_y ne {} && $west_y <= $previous_y} {
    lappend problems "$west not north of the slot before"
  }
  set previous_y $west_y
}
report feedthrough_order [expr {![llength $problems] && [llength $slots] == 544}] \
  [expr {[llength $problems] ? "[llength $problems]: [lrange $problems 0 3]" : "[llength $slots] slots, ft_in\[i\] and ft_out\[i\] level, bit 0 south"}]

# Feedthrough fences
set problems {}
set stage_count 0
foreach inst $cells {
  if {![regexp {(^|[./])u_feedthrough[./](stage[12])_q\\?\[} [$inst getName] -> - stage]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  incr stage_count
  set cbox [$inst getBBox]
  if {$stage eq "stage1" && [$cbox xMax] > $core_x0 + $strip} {
    lappend problems "[$inst getName] outside the west strip"
  }
  if {$stage eq "stage2" && [$cbox xMin] < $core_x1 - $strip} {
    lappend problems "[$inst getName] outside the east strip"
  }
}
report feedthrough_fences [expr {![llength $problems] && $stage_count == 1088}] \
  [expr {[llength $problems] ? "[llength $problems]: [lrange $problems 0 3]" : "$stage_count registers, stage 1 in the 12 um west strip, stage 2 in the east strip"}]

# Scan chains
# Each chain is traced from scan_in through SI and QN, across any buffers or inverters between
# its registers, to scan_out.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [[$inst findITerm $pin] getNet]
            break
          }
        }
      }
    }
    if {$next eq {} || $next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
  }
}
set plain_flops 0
foreach inst $cells {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
report scan_swap [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan registers, $plain_flops plain D registers left"

set chained [dict create]
set problems {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    lappend problems "no port scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set domains [dict create]
  set last {}
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $chain breaks after $length registers ([llength $loads] next stages)"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $load"
      }
      break
    }
    if {[dict exists $chained [$load getName]]} {
      lappend problems "chain $chain meets [$load getName] again"
      break
    }
    dict set chained [$load getName] $chain
    dict incr domains [dict get $scan_flops [$load getName]]
    set last $load
    incr length
    set loads [scan_loads [[$load findITerm QN] getNet]]
  }
  lappend lengths $length
  if {$chain == 15} {
    if {[dict keys $domains] ne "lite_clk"} {
      lappend problems "chain 15 holds [dict keys $domains]"
    }
  } elseif {[dict exists $domains lite_clk]} {
    lappend problems "chain $chain holds [dict get $domains lite_clk] lite_clk registers"
  }
  if {$last ne {}} {
    set data_net [[$last findITerm D] getNet]
    set output_net [[$last findITerm QN] getNet]
    set from_port [expr {$data_net ne "NULL" && [llength [$data_net getBTerms]] > 0}]
    set functional_loads 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        incr functional_loads
      }
    }
    if {[string match *sync*stage1_q* [$last getName]] || ($from_port && $functional_loads == 1)} {
      lappend problems "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} {
  lappend problems "$unchained scan registers in no chain"
}
report scan_chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "16 chains of [join $lengths { }] registers, chain 15 lite_clk alone, none ends on a synchronizer's first stage"}]

# Routing layers: signals on M1 to M7, supply pins on M9
set settings_file [open $flow_dir/settings.tcl]
set settings [read $settings_file]
close $settings_file
set top_signal {}
regexp {set_routing_layers\s+-signal\s+M(\d)-M(\d)} $settings -> - top_signal
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[regexp {^M(\d)$} [[$box getTechLayer] getName] -> level] && $level > 7} {
          lappend high "pin [$bterm getName]"
        }
      }
    }
  }
}

# Signal wires, once there are any, are read from the DEF's NETS section. A database is written
# out as DEF for that.
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {$def_file eq {} && $wired} {
  set def_file [file rootname $::env(STAGE_DB)]_wires.def
  write_def $def_file
}
set def_channel [open [expr {$wired ? $def_file : "/dev/null"}]]
set in_nets 0
while {[gets $def_channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER)\s+M([89])\M} $line -> - level]} {
    lappend high "wire on M$level"
  }
}
close $def_channel
report routing_layers [expr {$top_signal ne {} && $top_signal <= 7 && ![llength $high]}] \
  [expr {$top_signal eq {} ? "no set_routing_layers -signal in the settings" : "signals up to M$top_signal in the settings, [llength $high] signal shapes above M7"}]

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
report supply_pins [expr {$supply_layers eq "M9"}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
