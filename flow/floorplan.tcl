# Floorplan of osuna_pme: outline, rows, macros, taps, pins and the feedthrough fences

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
source $flow_dir/libraries.tcl

# Netlist and constraints
read_verilog $::env(NETLIST)
link_design osuna_pme
read_sdc $::env(SDC_FUNC)

# Outline
# The core and die are fixed; the log shows the utilization that the netlist gives in them.
source $flow_dir/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source $flow_dir/settings.tcl

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um, utilization %.1f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

# Macros, found by master and wrapper path
proc find_macro {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])${path}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name at $path"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Coordinates from here on count from the core's lower left corner. A macro's M4 pins lie on the
# 48 nm track grid only if its lower edge does, so y is rounded down to that grid, and a macro
# flush with the north edge may end up to 48 nm below it (32 nm for the bitmaps).
proc put_macro {inst x y orientation} {
  global margin
  set x [expr {round(($margin + $x) * 1000) / 1000.0}]
  set y [expr {0.048 * floor(($margin + $y) / 0.048 + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set halo 2.0
set strip 12.0

# Copy buffer
# Macro k holds bits 128k+127 to 128k of a line, so buffers 0 and 2 see bits 127 to 0 of every
# beat and buffers 1 and 3 bits 255 to 128. Each of those pairs faces its own 14 um channel
# (MY to the west, R0 to the east), with the R and W pins of its half under it.
set buffer0 [find_macro fakeram_256x128 u_buffer0]
set buffer1 [find_macro fakeram_256x128 u_buffer1]
set buffer2 [find_macro fakeram_256x128 u_buffer2]
set buffer3 [find_macro fakeram_256x128 u_buffer3]
lassign [macro_size $buffer0] buffer_width buffer_height
set channel 14.0
set buffer_south 18.0
set pair_width [expr {2 * $buffer_width + $channel}]
set high_pair_x [expr {$core_width - $strip - 6.0 - $pair_width}]
set low_pair_x [expr {$high_pair_x - 2 * $halo - $pair_width}]
put_macro $buffer0 $low_pair_x $buffer_south MY
put_macro $buffer2 [expr {$low_pair_x + $buffer_width + $channel}] $buffer_south R0
put_macro $buffer1 $high_pair_x $buffer_south MY
put_macro $buffer3 [expr {$high_pair_x + $buffer_width + $channel}] $buffer_south R0

# Metadata, back to back with the copy buffer, pins west toward the copy control
set meta [find_macro fakeram7_256x32 u_meta]
lassign [macro_size $meta] meta_width meta_height
set meta_x [expr {$low_pair_x - 2 * $halo - $meta_width}]
put_macro $meta $meta_x $buffer_south R0

# Descriptor queue, flush with the north edge west of the north band, pins west toward the registers
set west_band [expr {0.4 * $core_width}]
set queue [find_macro fakeram_256x64 u_ram]
lassign [macro_size $queue] queue_width queue_height
set queue_x [expr {$west_band - $halo - $queue_width}]
put_macro $queue $queue_x [expr {$core_height - $queue_height}] R0

# Dirty bitmaps
# One mirrored pair per snoop port, flush with the north edge, each pair facing a 12 um channel
# for its mark and row logic. The snoop match sits between the pairs under the snoop pins, and
# quiesce and remap east of them under the remap pins.
set bitmap_channel 12.0
set remap_room 16.0
set port0_even [find_macro fakeregfile_64x64 u_port0_even]
set port0_odd [find_macro fakeregfile_64x64 u_port0_odd]
set port1_even [find_macro fakeregfile_64x64 u_port1_even]
set port1_odd [find_macro fakeregfile_64x64 u_port1_odd]
lassign [macro_size $port0_even] bitmap_width bitmap_height
set bitmap_pair_width [expr {2 * $bitmap_width + $bitmap_channel}]
set bitmap_y [expr {$core_height - $bitmap_height}]
set port0_x [expr {$west_band + $halo}]
set port1_x [expr {$core_width - $strip - $remap_room - $bitmap_pair_width}]
put_macro $port0_even $port0_x $bitmap_y MY
put_macro $port0_odd [expr {$port0_x + $bitmap_width + $bitmap_channel}] $bitmap_y R0
put_macro $port1_even $port1_x $bitmap_y MY
put_macro $port1_odd [expr {$port1_x + $bitmap_width + $bitmap_channel}] $bitmap_y R0

# Halos, and each macro's place in the log
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set size [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $size $size $size $size
    set box [$inst getBBox]
    puts [format "Macro %-34s %-18s %-3s x %8.3f y %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box yMin]) / $dbu - $margin}]]
  }
}

# Taps, with rows cut around the macros' halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Feedthrough fences
# Stage 1 stays in a 12 um strip at the west edge and stage 2 in one at the east edge, each
# behind its pins. The strips are fences for these registers only, so the rest of the logic keeps out.
proc feedthrough_fence {name stage x} {
  global block dbu margin strip core_height
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round(($margin + $x) * $dbu)}] [expr {round($margin * $dbu)}] \
    [expr {round(($margin + $x + $strip) * $dbu)}] [expr {round(($margin + $core_height) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp [format {(^|[./])u_feedthrough[./]%s_q\\?\[} $stage] [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  puts "Fence $name: $count registers of $stage"
}
feedthrough_fence feedthrough_west stage1 0.0
feedthrough_fence feedthrough_east stage2 [expr {$core_width - $strip}]

# Pins
# Each edge is cut into stretches that keep clear of the macros flush with it. Every port gets a
# wanted position along its edge, and the ports of one stretch are then spread evenly in the
# order of those positions, on the M5 tracks (north, south) or M4 tracks (west, east).
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# M4 and M5 tracks both start at 12 nm with a 48 nm pitch; a pin reaches 42 nm into the die.
proc on_track {position} {
  return [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
}

set wanted [dict create]
set stretch_of [dict create]
proc want_spread {names edge begin end} {
  global wanted stretch_of
  set count [llength $names]
  set index 0
  foreach name $names {
    dict set wanted $name [expr {$begin + ($end - $begin) * ($index + 0.5) / $count}]
    dict set stretch_of $name [list $edge $begin $end]
    incr index
  }
}

proc place_stretches {} {
  global wanted stretch_of margin die_width die_height
  set stretches [lsort -unique [dict values $stretch_of]]
  foreach stretch $stretches {
    lassign $stretch edge begin end
    set names {}
    dict for {name where} $stretch_of {
      if {$where eq $stretch} {
        lappend names [list $name [dict get $wanted $name]]
      }
    }
    set names [lsort -real -index 1 $names]
    set count [llength $names]
    set index 0
    foreach entry $names {
      set along [on_track [expr {$margin + $begin + ($end - $begin) * ($index + 0.5) / $count}]]
      switch $edge {
        north { place_pin -pin_name [lindex $entry 0] -layer M5 -location [list $along [expr {$die_height - 0.042}]] }
        south { place_pin -pin_name [lindex $entry 0] -layer M5 -location [list $along 0.042] }
      }
      incr index
    }
  }
}

# North: registers and lite domain west of the descriptor queue
set lite_end [expr {$queue_x - $halo}]
want_spread [concat lite_rst_n lite_clk [bus s_axil_aw*] [bus s_axil_w*] [bus s_axil_b*] [bus s_axil_ar*] [bus s_axil_r*] irq] \
  north $strip $lite_end

# North: snoop ports, clock and resets between the bitmap pairs
set snoop_begin [expr {$port0_x + $bitmap_pair_width + $halo}]
set snoop_end [expr {$port1_x - $halo}]
want_spread [concat [bus snoop0_*] rst_n clk test_mode scan_en [bus snoop1_*]] north $snoop_begin $snoop_end

# North: remap east of the bitmaps
want_spread [bus remap_*] north [expr {$port1_x + $bitmap_pair_width + $halo}] [expr {$core_width - $strip}]

# North: scan ports near the top of their chain's column, chain 15 with the lite domain
set north_stretches [list \
  [list $strip $lite_end] \
  [list [expr {$port0_x + $bitmap_width + $halo}] [expr {$port0_x + $bitmap_width + $bitmap_channel - $halo}]] \
  [list $snoop_begin $snoop_end] \
  [list [expr {$port1_x + $bitmap_width + $halo}] [expr {$port1_x + $bitmap_width + $bitmap_channel - $halo}]] \
  [list [expr {$port1_x + $bitmap_pair_width + $halo}] [expr {$core_width - $strip}]]]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} {
    set x [expr {$strip + 1.0}]
  } else {
    set x [expr {$core_width * ($chain + 0.5) / 15.0}]
  }
  set best {}
  foreach stretch $north_stretches {
    lassign $stretch begin end
    set inside [expr {min(max($x, $begin), $end)}]
    if {$best eq {} || abs($inside - $x) < abs([lindex $best 0] - $x)} {
      set best [list $inside $begin $end]
    }
  }
  lassign $best inside begin end
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    dict set wanted $name $inside
    dict set stretch_of $name [list north $begin $end]
  }
}

# South: read and write address and write response west, under the slot table
want_spread [concat [bus m_axi_ar*] [bus m_axi_aw*] [bus m_axi_b*]] south $strip [expr {$meta_x - $halo}]

# South: read and write data under their buffer pair, bit by bit
proc data_half {low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "m_axi_rdata\[$bit\]" "m_axi_wdata\[$bit\]"
    if {$bit % 8 == 7} {
      lappend names "m_axi_wstrb\[[expr {$bit / 8}]\]"
    }
  }
  return $names
}
set pair_gap [expr {$low_pair_x + $pair_width + $halo}]
want_spread [data_half 0 127] south [expr {$low_pair_x - $halo}] [expr {$pair_gap - 3.0}]
want_spread [concat m_axi_rvalid m_axi_rready [bus m_axi_rid*] [bus m_axi_rresp*] m_axi_rlast m_axi_ruser \
  m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wuser] south [expr {$pair_gap - 3.0}] [expr {$pair_gap + 3.0}]
want_spread [data_half 128 255] south [expr {$pair_gap + 3.0}] [expr {$high_pair_x + $pair_width + $halo}]

place_stretches

# West and east: the feedthrough, bit i at the same height on both edges, bit 0 at the south
set order_file [open $flow_dir/ft_pin_order.txt]
set slots {}
while {[gets $order_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend slots $line
}
close $order_file
set slot_count [llength $slots]
if {$slot_count != [llength [get_ports ft_in*]] || $slot_count != [llength [get_ports ft_out*]]} {
  error "floorplan: ft_pin_order.txt has $slot_count slots for [llength [get_ports ft_in*]] feedthrough bits"
}
foreach line $slots {
  lassign $line slot west east
  set y [on_track [expr {$margin + $core_height * ($slot + 0.5) / $slot_count}]]
  place_pin -pin_name $west -layer M4 -location [list 0.042 $y]
  place_pin -pin_name $east -layer M4 -location [list [expr {$die_width - 0.042}] $y]
}

# Every port must now have its place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

write_db $build_dir/2_floorplan.odb
