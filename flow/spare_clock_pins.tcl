# Spare register clock pins off the clock net, before the tree is built

# A spare register stands in a cluster of its own, away from other registers, so the tree builder would
# give most clusters a leaf buffer and lengthen the whole tree. They are tapped from the nearest leaf of
# the built tree instead.
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set iterm [$inst findITerm CLK]
    lappend spare_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Clock pins of [llength $spare_clock_pins] spare registers set aside"
