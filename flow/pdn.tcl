# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps over the block, supply pins on M9

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 carries no supply, and M6 and M8 both run east-west, so the M6 straps meet the M9 straps
# through stacked vias, which are rebuilt below.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supply pins run along M4, so M5 straps cross them and meet the core's M6 straps.
# These grids end 1 um from the macros, inside the 2 um halo without rows, so that the core's M5
# straps still reach the rails along the halo's edge.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Stacked vias from M6 to M9
# pdngen gives the three cut layers of a stack one pitch across the whole crossing, so its M7
# landing is as wide as the M9 strap, over the deck's 0.64 um, and its V6 bars stand 34 nm apart,
# which the technology LEF allows and the deck does not (45 nm). Each stack is rebuilt with two M7
# landings of 0.622 um, each on 2 by 4 V6 bars and 8 by 5 V7 cuts, and one array of 16 by 4 V8
# cuts across the M9 strap. Every cut layer keeps at least the cut area that pdngen gave it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stack_via {name rule cut spacing enclosure rows columns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set generate_rule [[ord::get_db_tech] findViaGenerateRule $rule]
  set params [odb::dbViaParams]
  set metals {}
  for {set index 0} {$index < [$generate_rule getViaLayerRuleCount]} {incr index} {
    set layer [[$generate_rule getViaLayerRule $index] getLayer]
    if {[$layer getType] eq "CUT"} {
      $params setCutLayer $layer
    } else {
      lappend metals [list [$layer getRoutingLevel] $layer]
    }
  }
  lassign [lsort -integer -index 0 $metals] bottom top
  $params setBottomLayer [lindex $bottom 1]
  $params setTopLayer [lindex $top 1]
  lassign [lmap value [concat $cut $spacing $enclosure] {expr {round($value * $dbu)}}] \
    cut_x cut_y space_x space_y bottom_x bottom_y top_x top_y
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setXCutSpacing $space_x
  $params setYCutSpacing $space_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaGenerateRule $generate_rule
  $via setViaParams $params
  return $via
}

set stack_vias [dict create \
  M6 [stack_via stack_m6_m7 M7_M6widePWR1p152 {0.288 0.032} {0.046 0.046} {0 0.011 0 0.039} 4 2] \
  M7 [stack_via stack_m7_m8 M8_M7 {0.032 0.032} {0.046 0.046} {0.022 0 0.022 0} 5 8] \
  M8 [stack_via stack_m8_m9 M9_M8 {0.04 0.04} {0.058 0.058} {0.045 0.005 0.045 0.02} 4 16]]
set landing_offset [expr {round(0.4 * $dbu)}]

# A V8 array belongs to a stack where a V7 array stands at its centre; the others join M8 and M9 straps.
# The grid has no M7 straps, so every M7 shape of it is pdngen's fill in a stack, which goes too.
set stack_centers [dict create]
set old_vias {}
set fills {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend fills $box
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M6 M7 M8}} {
        continue
      }
      set bottom [[$via getBottomLayer] getName]
      lappend old_vias [list $swire $box $bottom {*}[$box getViaXY]]
      if {$bottom eq "M7"} {
        dict set stack_centers [$box getViaXY] 1
      }
    }
  }
}

foreach entry $old_vias {
  lassign $entry swire box bottom x y
  if {$bottom eq "M8" && ![dict exists $stack_centers [list $x $y]]} {
    continue
  }
  set via [dict get $stack_vias $bottom]
  if {$bottom eq "M8"} {
    odb::dbSBox_create $swire $via $x $y [$box getWireShapeType]
  } else {
    odb::dbSBox_create $swire $via [expr {$x - $landing_offset}] $y [$box getWireShapeType]
    odb::dbSBox_create $swire $via [expr {$x + $landing_offset}] $y [$box getWireShapeType]
  }
  odb::dbSBox_destroy $box
}
foreach box $fills {
  odb::dbSBox_destroy $box
}
puts "Stacked vias from M6 to M9 rebuilt: [dict size $stack_centers], with [llength $fills] M7 fills removed"

write_db $build_dir/3_pdn.odb
