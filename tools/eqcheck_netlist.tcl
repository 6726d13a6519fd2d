# Copy of a netlist with the named output ports turned into plain wires, for eqcheck against a reference without them
# usage: tclsh tools/eqcheck_netlist.tcl PORTS NETLIST > COPY

lassign $argv ports netlist
set channel [open $netlist]
set text [read $channel]
close $channel

# the module's port list
if {![regexp -indices {\mmodule\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    puts stderr "eqcheck_netlist: no module header in $netlist"
    exit 1
}
set names [lmap name [split [string range $text {*}$list_range] ,] { string trim $name }]

foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "eqcheck_netlist: $port is not in the port list of $netlist"
        exit 1
    }
    set names [lreplace $names $at $at]
}
set text [string replace $text {*}$list_range [join $names ",\n    "]]

# declarations
foreach port $ports {
    set count [regsub -all -line "^(\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} {
        puts stderr "eqcheck_netlist: no single output declaration of $port in $netlist"
        exit 1
    }
}
puts -nonewline $text
