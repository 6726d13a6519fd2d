# Cells of each clock tree of a layout: buffers, clock gates, sinks and SRAM clock pins, walked from the clock
# ports through buffers, inverters and clock gates

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

foreach clock {clk lite_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "CLOCK TREE FAIL: no net on port $clock"
    exit 1
  }
  set buffers 0
  set gates 0
  set sinks 0
  set macro_pins 0
  set masters [dict create]
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        incr macro_pins
      } elseif {[regexp {^(BUF|INV)} $master]} {
        incr buffers
        dict incr masters $master
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        incr sinks
      }
    }
  }
  puts [format "%-9s buffers %5d  clock gates %4d  register and other sinks %6d  SRAM clock pins %2d" \
    $clock $buffers $gates $sinks $macro_pins]
  dict for {master count} $masters {
    puts [format "  %-24s %5d" $master $count]
  }
}
puts "CLOCK TREES DONE"
