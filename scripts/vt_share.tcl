# SLVT share of the standard cells of a Verilog netlist or a DEF, against the specification's 25% cap
# usage: tclsh scripts/vt_share.tcl FILE [CAP_PERCENT]

lassign $argv file cap
if {$cap eq ""} { set cap 25.0 }
set channel [open $file]
set text [read $channel]
close $channel

# Masters of the cells: a DEF lists them in COMPONENTS, a netlist in its instance lines.
set masters {}
if {[string match *.def $file]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        puts stderr "vt_share: $file has no COMPONENTS section"
        exit 2
    }
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { lappend masters $master }
    }
} else {
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> master]} { lappend masters $master }
    }
}

# Taps, fill and decap do no logic and are left out.
array set count {L 0 R 0 SL 0 SRAM 0}
foreach master $masters {
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr count($vt)
}
set total [expr {$count(L) + $count(R) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts stderr "vt_share: no standard cells found in $file"
    exit 2
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, cap %.0f%%)" $file $total $count(L) $count(R) $count(SL) $share $cap]
if {$share > $cap} {
    puts stderr "vt_share: SLVT share over the cap"
    exit 1
}
