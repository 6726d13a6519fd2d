# Full adders and majority cells of one database by Vt (VT_CELLS names other functions)

if {![info exists ::env(STAGE_DB)] || ![file readable $::env(STAGE_DB)]} {
  puts "ANALYSIS FAIL: STAGE_DB names no readable file"
  exit 1
}
set pattern {FAx1|MAJx2|MAJx3}
if {[info exists ::env(VT_CELLS)]} {
  set pattern $::env(VT_CELLS)
}

read_db $::env(STAGE_DB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^($pattern)_ASAP7_75t_(R|L|SL)\$" [[$inst getMaster] getName] -> function vt]} {
    dict incr counts "$function $vt"
  }
}
if {[dict size $counts] == 0} {
  puts "ANALYSIS FAIL: no cell matches $pattern in $::env(STAGE_DB)"
  exit 1
}
foreach key [lsort [dict keys $counts]] {
  puts [format "VT %-8s %-3s %6d" {*}$key [dict get $counts $key]]
}
puts "ANALYSIS DONE"
