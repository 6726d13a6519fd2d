# Global placement, timing-driven at the functional clock

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
read_db $build_dir/3_1_scan_swap.odb
read_sdc $::env(SDC_FUNC)
source $flow_dir/settings.tcl

# Timing-driven placement builds no cell, but barring the adders changed its estimates and with them the
# placement and the clock tree (702 clock buffers against 558, and 0.6 mW more clock power, in run 16),
# so it keeps the cell list of release 1.1.
unset_dont_use {FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx3_ASAP7_75t_R
  MAJx3_ASAP7_75t_L}

# Top rows of the bitmap channels
# A revision may keep cells out of the rows between each bitmap pair that lie above the highest M6 VDD
# strap. Those rows are fed from that strap by two M5 straps alone, beside the macros' own current. The
# keep-out starts at the first row above the strap and leaves the rows' end cells outside.
if {[info exists channel_top_keepout] && $channel_top_keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strap_top 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMax] < [$core yMax]} {
        set strap_top [expr {max($strap_top, [$box yMax])}]
      }
    }
  }
  set bottom [$core yMax]
  foreach row [$block getRows] {
    set row_bottom [[$row getBBox] yMin]
    if {$row_bottom >= $strap_top && $row_bottom < $bottom} {
      set bottom $row_bottom
    }
  }

  foreach port {port0 port1} {
    set edges {}
    foreach inst [$block getInsts] {
      if {[regexp "u_bitmap\\.u_${port}_(even|odd)\\.u_macro\$" [$inst getName]]} {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
      }
    }
    if {[llength $edges] != 4} {
      error "place: [expr {[llength $edges] / 2}] bitmap macros of $port"
    }
    lassign [lsort -integer $edges] - west east -
    set middle [expr {($west + $east) / 2}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst getMaster] eq "" || [[$inst getMaster] isBlock]
          || [$box yMax] <= $bottom || [$box xMax] <= $west || [$box xMin] >= $east} {
        continue
      }
      if {[$box xMin] + [$box xMax] < 2 * $middle} {
        set west [expr {max($west, [$box xMax])}]
      } else {
        set east [expr {min($east, [$box xMin])}]
      }
    }
    odb::dbBlockage_create $block $west $bottom $east [$core yMax]
    puts [format "Keep-out over the %s bitmap channel: x %.3f to %.3f, y %.3f to %.3f um" $port \
      [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($bottom) / $dbu}] \
      [expr {double([$core yMax]) / $dbu}]]
  }
}

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $build_dir/3_2_global_place.odb
