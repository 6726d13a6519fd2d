# Checks of a placed database in functional mode: every endpoint constrained, legal placement, macros in place and supplies joined

read_db $::env(STAGE_DB)
source flow/libraries.tcl
read_sdc $::env(SDC_FUNC)

set faults 0
proc fault {text} {
    puts "FAULT: $text"
    incr ::faults
}

# constraints
# The resets are bounded by set_max_delay alone, which check_setup counts as a missing input delay and an unconstrained
# first synchronizer stage; those and nothing else may be listed. Shift mode is left to sign-off's early run, since with
# scan_en held high the clock gates' test pins stop the clock here.
set asynchronous_inputs {rst_n lite_rst_n}
set asynchronous_ends {*reset_sync.u_sync.stage1_q*/D}
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
set warning ""
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
        if {![regexp {missing set_input_delay|unconstrained endpoints} $warning]} {
            fault "check_setup: $warning"
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $warning ne ""} {
        if {[string match *set_input_delay* $warning] && $name in $asynchronous_inputs} continue
        if {[string match *unconstrained* $warning] && [string match $asynchronous_ends $name]} continue
        fault "check_setup: $name ($warning)"
    }
}

# placement
if {[catch { check_placement -verbose } message]} {
    fault "check_placement: $message"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros"

# supplies: every supply pin on a net, and each supply net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} { puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]" }
        }
    }
}
if {$open_pins} {
    fault "$open_pins supply pins are unconnected"
}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    if {[catch { check_power_grid -net [$net getName] } message]} {
        fault "grid of [$net getName]: $message"
    }
}

if {$faults} {
    puts "check_placed: $faults faults"
    exit 1
}
puts "check_placed: clean"
