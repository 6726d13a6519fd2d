# A final layout with one fill cell moved by a site, as a router that refills would leave it

read_db $::env(STAGE_DB)
set fill {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set fill $inst
    break
  }
}
if {$fill eq {}} {
  error "metal_fill_moved: no fill cell in $::env(STAGE_DB)"
}
lassign [$fill getLocation] x y
set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
$fill setLocation [expr {$x + $step}] $y
puts "metal_fill_moved: [$fill getName] ([[$fill getMaster] getName]) from $x $y to [expr {$x + $step}] $y"
write_db $::env(CASE_DB)
