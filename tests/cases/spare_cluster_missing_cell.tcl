# A layout with the XOR gate of one spare cluster taken out, from the cluster farthest from the others

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    set box [$inst getBBox]
    dict lappend centres $number [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
if {[dict size $centres] < 2} {
  error "spare_cluster_missing_cell: fewer than two spare clusters in $::env(STAGE_DB)"
}
dict for {number points} $centres {
  set xs 0.0
  set ys 0.0
  foreach {x y} $points {
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [expr {[llength $points] / 2}]
  dict set centres $number [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set loneliest {}
dict for {number centre} $centres {
  lassign $centre x y
  set nearest {}
  dict for {other other_centre} $centres {
    if {$other eq $number} {
      continue
    }
    lassign $other_centre ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$loneliest eq {} || $nearest > [lindex $loneliest 1]} {
    set loneliest [list $number $nearest]
  }
}

set name "spare_[lindex $loneliest 0]_xor2"
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "spare_cluster_missing_cell: no instance $name"
}
puts [format "spare_cluster_missing_cell: %s, %.1f um from the nearest other cluster" $name \
  [expr {[lindex $loneliest 1] / [$block getDbUnitsPerMicron]}]]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
write_db $::env(CASE_DB)
