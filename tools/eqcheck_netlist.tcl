# Copy of a netlist with the named output ports turned into plain wires, for eqcheck against a reference without them
# usage: tclsh tools/eqcheck_netlist.tcl PORTS NETLIST [REGISTERS SYNTH_NETLIST] > COPY
# REGISTERS lists spare registers of a metal-only change with the RTL registers that they hold, a pair a line.
# eqcheck pairs a register with the golden's by name, so each spare takes the name that synthesis gave that RTL
# register in SYNTH_NETLIST; the copy is otherwise unchanged.

lassign $argv ports netlist registers synth_netlist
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
# spare registers under the names of the RTL registers that they hold
if {$registers ne ""} {
    set channel [open $synth_netlist]
    set synthesized [read $channel]
    close $channel
    set channel [open $registers]
    set pairs [read $channel]
    close $channel
    foreach line [split $pairs "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 2} {
            puts stderr "eqcheck_netlist: cannot read the line '$line' of $registers"
            exit 1
        }
        lassign $line spare rtl_name
        set found [regexp -all -inline "\\\\[string map {. \\. \[ \\\[ \] \\\]} $rtl_name]\\\$\\S*" $synthesized]
        if {[llength $found] != 1} {
            puts stderr "eqcheck_netlist: [llength $found] registers named $rtl_name in $synth_netlist"
            exit 1
        }
        set name [string map {\\ \\\\ & \\&} [lindex $found 0]]
        set count [regsub -all "(\\s)${spare}(\\s+\\()" $text "\\1$name \\2" text]
        if {$count != 1} {
            puts stderr "eqcheck_netlist: $count instances named $spare in $netlist"
            exit 1
        }
    }
}
puts -nonewline $text
