# Port buffers of the clock tree stages, sourced by them

# Every switching port gets a buffer of its own, next to its pin, between it and the logic. Ports of
# the feedthrough strips put theirs into the strip's fence with the registers they serve. The buffers
# are kept from setup repair, which would otherwise remove those on paths with slack to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk lite_clk}} {
    continue
  }
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength $iterms] == 0 || [llength [lsearch -all -inline -regexp $masters {^TIE}]] > 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [lindex $masters 0]]} {
    continue
  }
  set group NULL
  foreach iterm $iterms {
    if {[[$iterm getInst] getGroup] ne "NULL"} {
      set group [[$iterm getInst] getGroup]
    }
  }
  # The port keeps its net, and the cells move to a new one behind the buffer.
  set name "[string map {[ _ ] {}} [$bterm getName]]_port"
  set buffer [odb::dbInst_create $block $port_master ${name}_buffer]
  set logic_net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $logic_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
global_connect
detailed_placement
puts "Port buffers: $port_buffers"
