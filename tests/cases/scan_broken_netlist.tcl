# Netlist copy with one scan link broken: tclsh scan_broken_netlist.tcl IN OUT SE|SI [INDEX]

lassign $argv source target pin index
if {$index eq ""} {
  set index 1000
}

set file [open $source]
set text [read $file]
close $file

# The register at INDEX in file order gets its SE or SI pin tied low. A cut SE is seen by the simulation
# alone, since the chain trace follows SI.
set starts [regexp -all -indices -inline {\n\s*SDF\S+\s+(?:\\\S+|\S+)\s*\(} $text]
set start [lindex $starts $index 0]
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\(1'b0\)" broken]} {
  error "register $index has no $pin pin"
}
regexp {SDF\S+\s+(\\\S+|\S+)} $statement -> name
puts "$pin of $name tied low"

set file [open $target w]
puts -nonewline $file [string replace $text $start $end $broken]
close $file
