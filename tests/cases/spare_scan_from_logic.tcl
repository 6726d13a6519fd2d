# A layout whose first spare register takes its scan input from its cluster's NAND gate instead of the chain

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set first {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_register_1$} [$inst getName] -> number] && ($first eq {} || $number < [lindex $first 0])} {
    set first [list $number $inst]
  }
}
if {$first eq {}} {
  error "spare_scan_from_logic: no spare register in $::env(STAGE_DB)"
}
lassign $first number register
set gate [$block findInst spare_${number}_nand2_0]
if {$gate eq "NULL"} {
  error "spare_scan_from_logic: no NAND gate in cluster $number"
}
set output [[$gate findITerm Y] getNet]
if {$output eq "NULL"} {
  set output [odb::dbNet_create $block spare_${number}_nand2_0_scan_case]
  $gate setDoNotTouch 0
  [$gate findITerm Y] connect $output
}
puts "spare_scan_from_logic: [$register getName]/SI from [$gate getName]/Y"
$register setDoNotTouch 0
[$register findITerm SI] disconnect
[$register findITerm SI] connect $output
write_db $::env(CASE_DB)
