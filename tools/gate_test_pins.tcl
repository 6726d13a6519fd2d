# Joins the test pin of every clock gate that gatesyn inferred to scan_en, in place of the tie-low net it gets,
# so that the gated registers shift in scan mode like those behind the RTL's own gates
# usage: tclsh tools/gate_test_pins.tcl NETLIST > COPY

lassign $argv netlist
set channel [open $netlist]
set text [read $channel]
close $channel

# the tie-low net
if {![regexp {TIELOx1_ASAP7_75t_\w+\s+\S+\s*\(\s*\.L\(([^)]+)\)\s*\);} $text -> tie_low]} {
    puts stderr "gate_test_pins: no tie-low cell in $netlist"
    exit 1
}

# inferred gates: ICG cells named clockgate$_N, whose SE is on the tie-low net
set pattern "(ICGx\\d+\\w*_ASAP7_75t_\\w+\\s+clockgate\\\$\\w*\\s*\\(\[^;\]*?\\.SE\\()[string map {\\ \\\\ \[ \\\[ \] \\\] $ \\$ . \\.} $tie_low](\\))"
set count [regsub -all $pattern $text {\1scan_en\2} text]
if {$count == 0} {
    puts stderr "gate_test_pins: no inferred clock gate with its test pin tied low in $netlist"
    exit 1
}
puts stderr "gate_test_pins: $count inferred clock gates joined to scan_en"
puts -nonewline $text
