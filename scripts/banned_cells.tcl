# Instances of cells that the kit update bans, in a Verilog netlist
# usage: tclsh scripts/banned_cells.tcl NETLIST BANNED_LIST

lassign $argv netlist banned_file
foreach file [list $netlist $banned_file] {
    if {![file readable $file]} {
        puts "BANNED CELLS FAIL: cannot read $file"
        exit 1
    }
}

set channel [open $banned_file]
set banned [split [string trim [read $channel]] \n]
close $channel
if {![llength $banned]} {
    puts "BANNED CELLS FAIL: $banned_file lists no cell"
    exit 1
}

# Instance lines of the netlist: master, then instance name and an opening parenthesis
set channel [open $netlist]
set cells 0
array set found {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> master]} {
        incr cells
        if {$master in $banned} {
            incr found($master)
        }
    }
}
close $channel
if {$cells == 0} {
    puts "BANNED CELLS FAIL: no kit cell found in $netlist"
    exit 1
}

set total 0
foreach master [lsort [array names found]] {
    puts [format "%-24s %6d" $master $found($master)]
    incr total $found($master)
}
puts "$netlist: $total banned instances among $cells cells ([llength $banned] banned masters)"
if {$total} {
    puts "BANNED CELLS FAIL"
    exit 1
}
puts "BANNED CELLS PASS"
