# Kit update, made from the installed kit
# usage: tclsh scripts/kit_update.tcl OUT_DIR PLATFORM_DIR LIBERTY...

set output_dir [lindex $argv 0]
set platform_dir [lindex $argv 1]
set liberty_files [lrange $argv 2 end]
set cap_scale 1.12
set scaled_metals {1 2 3 4 5 6 7}

proc fail {message} {
    puts stderr "kit_update: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path wb]
    if {[string match *.gz $path]} { zlib push gzip $channel }
    puts -nonewline $channel $text
    close $channel
}

# Truth table of a Liberty function over the given inputs, first input as the most significant bit
proc truth_table {function inputs} {
    set code ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
        switch -regexp -- $token {
            {^[A-Za-z_]} {
                if {$token ni $inputs} { fail "function \"$function\" names $token, which is no input" }
                append code "\$bit($token)"
            }
            {^[*&]$} { append code " && " }
            {^[+|]$} { append code " || " }
            {^\^$} { append code " ^ " }
            {^[!()]$} { append code $token }
            default { fail "function \"$function\": operator $token is not handled" }
        }
    }
    set count [llength $inputs]
    set table {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set position $count
        foreach input $inputs {
            incr position -1
            set bit($input) [expr {($row >> $position) & 1}]
        }
        lappend table [expr "($code) ? 1 : 0"]
    }
    return $table
}

proc complement {table} {
    lmap bit $table { expr {!$bit} }
}

# reference functions of three inputs
set majority_table {0 0 0 1 0 1 1 1}
set parity_table {0 1 1 0 1 0 0 1}

proc matches {table reference} {
    expr {$table eq $reference || $table eq [complement $reference]}
}

# Input that picks between the other two, where the table is a multiplexer or its complement
proc mux_select {table inputs} {
    if {[llength $inputs] != 3} { return "" }
    foreach select $inputs {
        lassign [lsearch -all -inline -not $inputs $select] first second
        foreach {low high} [list $first $second $second $first] {
            set reference [truth_table "($select * $high) + (!$select * $low)" $inputs]
            if {[matches $table $reference]} { return [list $select $low $high] }
        }
    }
    return ""
}

# Cells of one Liberty file
# Only the lines that name groups and functions are read, in file order, so a pin takes the attributes that
# follow it. Groups that would nest pins elsewhere (test_cell, bus, bundle) stop the script.
proc read_cells {text path} {
    set pattern {^[ \t]*(cell|pin|pg_pin|test_cell|bus|bundle|direction|function|ff|latch|statetable|next_state|clear|preset|clocked_on)[ \t]*[(:][^\n]*}
    set cells [dict create]
    set cell ""
    set pin ""
    foreach {line keyword} [regexp -all -inline -line $pattern $text] {
        if {![regexp {^[^:(]*:[ \t]*"?([^";]*)} $line -> value]} {
            regexp {\([ \t]*"?([^")]*)} $line -> value
        }
        set value [string trim $value]
        switch -- $keyword {
            cell {
                set cell $value
                set pin ""
                dict set cells $cell [dict create inputs {} outputs {} sequential {} next_state {} clear {} preset {} clocked_on {}]
            }
            pin { set pin $value }
            pg_pin { set pin "" }
            test_cell - bus - bundle { fail "$path: cell $cell has a $keyword group, which this script does not read" }
            direction {
                if {$pin eq ""} continue
                if {$value eq "input"} { dict with cells $cell { lappend inputs $pin } }
                if {$value eq "output"} { dict with cells $cell { dict set outputs $pin "" } }
            }
            function {
                if {$pin ne ""} { dict with cells $cell { dict set outputs $pin $value } }
            }
            ff - latch - statetable {
                set pin ""
                dict set cells $cell sequential $keyword
            }
            next_state - clear - preset - clocked_on {
                dict set cells $cell $keyword $value
            }
        }
    }
    return $cells
}

# Class of a cell from its Liberty view, as {class description}
proc classify {info} {
    global majority_table parity_table
    set inputs [lsort [dict get $info inputs]]
    switch -- [dict get $info sequential] {
        latch { return {latch latch} }
        statetable { return {"clock gate" "clock gate (statetable)"} }
        ff {
            set next_state [dict get $info next_state]
            set variables [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $next_state]]
            set edge [expr {[string match !* [dict get $info clocked_on]] ? "falling" : "rising"}]
            if {[llength $variables] == 1} {
                set description "ff, next_state $next_state, $edge edge"
                if {[dict get $info clear] ne "" || [dict get $info preset] ne ""} {
                    append description ", asynchronous clear and preset"
                }
                return [list "D flop" $description]
            }
            set choice [mux_select [truth_table $next_state $variables] $variables]
            if {$choice ne ""} {
                lassign $choice select low high
                return [list "scan flop" "ff, next_state $low or $high by $select, $edge edge"]
            }
            return [list "other flop" "ff, next_state $next_state"]
        }
    }
    if {[llength $inputs] != 3} { return {logic logic} }
    set kinds {}
    set inverted {}
    dict for {output function} [dict get $info outputs] {
        if {$function eq ""} { return {logic logic} }
        set table [truth_table $function $inputs]
        if {[matches $table $majority_table]} {
            lappend kinds majority
        } elseif {[matches $table $parity_table]} {
            lappend kinds parity
        } else {
            lappend kinds other
        }
        if {$table in [list [complement $majority_table] [complement $parity_table]]} { lappend inverted $output }
    }
    set kinds [lsort $kinds]
    set suffix [expr {$inverted eq {} ? "" : ", inverted at [join $inverted { and }]"}]
    if {$kinds eq {majority parity}} {
        return [list "full adder" "sum and carry of [join $inputs {, }]$suffix"]
    }
    if {$kinds eq {majority}} {
        return [list majority "majority of [join $inputs {, }]$suffix"]
    }
    return {logic logic}
}

# Family and drive from a cell name, such as MAJIxp5_ASAP7_75t_R
proc name_parts {cell} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> family drive variant vt]} {
        return ""
    }
    set value [string map {p .} $drive]
    if {[string match .* $value]} { set value 0$value }
    return [list $family$variant x$drive $value $vt]
}

# Liberty of the kit
if {[llength $liberty_files] == 0} { fail "no Liberty files given" }
set families [dict create]
set cell_class [dict create]
set kit_cells [dict create]
foreach path $liberty_files {
    set name [file tail $path]
    if {![regexp {_(R|L|SL)VT_(SS|TT|FF)_} $name -> file_vt corner]} { fail "$name: no Vt and corner in the file name" }
    dict set corners_seen $file_vt $corner 1
    set text [read_text $path]
    set cells [read_cells $text $path]
    if {[dict size $cells] == 0} { fail "$name: no cells" }
    dict set kit_cells $path [dict keys $cells]
    dict for {cell info} $cells {
        set parts [name_parts $cell]
        if {$parts eq ""} { fail "$name: cell $cell has no drive in its name" }
        lassign $parts family drive value vt
        if {$vt ne $file_vt} { fail "$name: cell $cell is not of the file's Vt" }
        lassign [classify $info] class description
        if {[dict exists $cell_class $cell] && [lindex [dict get $cell_class $cell] 0] ne $class} {
            fail "$cell is a $class in $name and a [lindex [dict get $cell_class $cell] 0] elsewhere"
        }
        dict set cell_class $cell [list $class $description]
        if {[dict exists $families $family class] && [dict get $families $family class] ne $class} {
            fail "family $family mixes classes $class and [dict get $families $family class]"
        }
        dict set families $family class $class
        dict set families $family description $description
        dict set families $family drives $vt $drive $value
    }
}
foreach vt {R L SL} {
    foreach corner {SS TT FF} {
        if {![dict exists $corners_seen $vt $corner]} { fail "no Liberty for Vt $vt at $corner" }
    }
}

# Banned cells by family
# Flops lose the smallest drive of a family that has a larger one to move to. A family of one drive keeps it,
# because banning it would take its function out of the kit, which the update does not do.
set banned {}
set family_lines {}
set left_alone {}
lappend family_lines [format "%-10s %-11s %-64s %-8s %-16s %s" family class "found in Liberty as" Vts drives banned]
foreach family [lsort [dict keys $families]] {
    set class [dict get $families $family class]
    if {$class ni {"D flop" "scan flop" "full adder" majority}} {
        if {$class ne "logic"} { lappend left_alone "$family ($class)" }
        continue
    }
    set vts {}
    set drive_text ""
    set banned_text ""
    foreach vt {R L SL} {
        if {![dict exists $families $family drives $vt]} continue
        lappend vts $vt
        set drives [lsort -stride 2 -index 1 -real [dict get $families $family drives $vt]]
        set names [dict keys $drives]
        if {$class in {"D flop" "scan flop"}} {
            set chosen [expr {[llength $names] > 1 ? [lrange $names 0 0] : {}}]
        } else {
            set chosen $names
        }
        foreach drive $chosen {
            lappend banned ${family}${drive}_ASAP7_75t_$vt
        }
        set this_drives [join $names " "]
        set this_banned [expr {$chosen eq {} ? "none, one drive" : [join $chosen " "]}]
        if {$drive_text ne "" && ($drive_text ne $this_drives || $banned_text ne $this_banned)} {
            fail "family $family has other drives in Vt $vt"
        }
        set drive_text $this_drives
        set banned_text $this_banned
    }
    lappend family_lines [format "%-10s %-11s %-64s %-8s %-16s %s" $family $class [dict get $families $family description] \
        [join $vts " "] $drive_text $banned_text]
}
lappend family_lines "" "Left alone: [join $left_alone {, }]"
set banned [lsort -unique $banned]
if {[llength $banned] == 0} { fail "no cell banned" }

file mkdir $output_dir
write_text $output_dir/families.txt "[join $family_lines \n]\n"
write_text $output_dir/banned_cells.txt "[join $banned \n]\n"
write_text $output_dir/banned_cells.tcl \
    "# Cells barred by the kit update, written by scripts/kit_update.tcl\nset_dont_use {\n    [join $banned "\n    "]\n}\n"
puts [join $family_lines \n]
puts "\n[llength $banned] cells banned"

# Layer RC
# The set_wire_rc averages stand for wires on M2 to M7 before routing, so their capacitance is raised too.
proc scaled_rc {value} {
    format %.5E [expr {$value * $::cap_scale}]
}

set scaled_count 0
set unchanged_count 0
set lines {}
foreach line [split [read_text $platform_dir/setRC.tcl] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
    } elseif {[regexp {^set_layer_rc -layer M([0-9]+) -resistance \S+ -capacitance (\S+)$} $line -> metal capacitance]} {
        if {$metal in $scaled_metals} {
            regsub {\S+$} $line [scaled_rc $capacitance] line
            incr scaled_count
            incr unchanged_count
        } else {
            incr unchanged_count 2
        }
    } elseif {[regexp {^set_layer_rc -via V[0-9]+ -resistance \S+$} $line]} {
        incr unchanged_count
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance \S+ -capacitance (\S+)$} $line -> kind capacitance]} {
        regsub {\S+$} $line [scaled_rc $capacitance] line
        incr scaled_count
        incr unchanged_count
    } else {
        fail "setRC.tcl: unparsed line \"$line\""
    }
    lappend lines $line
}
write_text $output_dir/layer_rc.tcl [join $lines \n]
puts "layer_rc.tcl: $scaled_count capacitance values scaled by $cap_scale, $unchanged_count values unchanged"

# Extraction rules
# A DIST row is spacing, coupling, fringe and resistance per unit length, except in RESOVER tables, where the
# first three columns are spacings. Every capacitance belongs to the metal of its table heading, whichever
# metal the table names above or below it.
set metal ""
set resistance_table 0
set rows_left 0
set count [dict create scaled 0 zero 0 upper 0 resistance 0 spacing 0]
set lines {}
set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set line_number 0
foreach line [split [read_text $platform_dir/rcx_patterns.rules] \n] {
    incr line_number
    if {$rows_left > 0} {
        if {![regexp "^($number) ($number) ($number) ($number)\$" $line -> spacing coupling fringe resistance]} {
            fail "rcx_patterns.rules line $line_number: unparsed row \"$line\""
        }
        incr rows_left -1
        if {$resistance_table} {
            dict incr count spacing 3
            dict incr count resistance
        } elseif {$metal in $scaled_metals} {
            set values {}
            foreach value [list $coupling $fringe] {
                if {$value == 0} {
                    lappend values $value
                    dict incr count zero
                } else {
                    lappend values [format %g [expr {$value * $cap_scale}]]
                    dict incr count scaled
                }
            }
            set line [join [list $spacing {*}$values $resistance] " "]
            dict incr count spacing
            dict incr count resistance
        } else {
            dict incr count upper 2
            dict incr count spacing
            dict incr count resistance
        }
    } elseif {[regexp {^Metal ([0-9]+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $line -> metal]} {
    } elseif {[regexp {^Metal ([0-9]+) (RESOVER|OVER|UNDER|DIAGUNDER) [0-9]+$} $line -> table_metal kind]
              || [regexp {^Metal ([0-9]+) (OVER) [0-9]+ UNDER [0-9]+$} $line -> table_metal kind]} {
        if {$table_metal ne $metal} { fail "rcx_patterns.rules line $line_number: table of metal $table_metal under metal $metal" }
        set resistance_table [expr {$kind eq "RESOVER"}]
    } elseif {[regexp {^DIST count ([0-9]+) width \S+$} $line -> rows_left]} {
    } elseif {$line eq "END DIST" || [regexp {^\s*$} $line]
              || [regexp {^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount [0-9]+|DensityRate [0-9 ]+|DensityModel [0-9]+|END DensityModel [0-9]+)$} $line]
              || [regexp {^WIDTH Table [0-9]+ entries:[ 0-9.]*$} $line]} {
    } else {
        fail "rcx_patterns.rules line $line_number: unparsed line \"$line\""
    }
    lappend lines $line
}
if {$rows_left > 0} { fail "rcx_patterns.rules: a DIST table ends early" }
write_text $output_dir/rcx_patterns.rules [join $lines \n]
puts [format "rcx_patterns.rules: %d capacitance values of M1 to M7 scaled by %s (%d more are zero and stay zero),\
    %d capacitance values of M8 and above, %d resistance values and %d spacings unchanged" \
    [dict get $count scaled] $cap_scale [dict get $count zero] [dict get $count upper] \
    [dict get $count resistance] [dict get $count spacing]]

# Liberty without the banned cells
proc drop_cell {text cell} {
    if {![regexp -indices -line "^\[ \t\]*cell\[ \t\]*\\(\[ \t\]*\"?$cell\"?\[ \t\]*\\)" $text match]} {
        return $text
    }
    set start [lindex $match 0]
    set position [string first "\{" $text [lindex $match 1]]
    set depth 0
    while {[regexp -indices -start $position {[{}]} $text brace]} {
        set position [lindex $brace 0]
        if {[string index $text $position] eq "\{"} { incr depth } else { incr depth -1 }
        incr position
        if {$depth == 0} break
    }
    if {$depth != 0} { fail "cell $cell does not close" }
    set end [string first \n $text $position]
    if {$end < 0} { set end [string length $text] }
    return [string replace $text $start $end]
}

file mkdir $output_dir/lib
set filtered 0
foreach path $liberty_files {
    set copy $output_dir/lib/[file tail $path]
    set dropped {}
    foreach cell [dict get $kit_cells $path] {
        if {$cell in $banned} { lappend dropped $cell }
    }
    if {[llength $dropped] == 0} {
        file copy -force $path $copy
        file mtime $copy [clock seconds]
        continue
    }
    set text [read_text $path]
    foreach cell $dropped {
        set text [drop_cell $text $cell]
    }
    set left [regexp -all -line {^[ \t]*cell[ \t]*\(} $text]
    if {$left != [llength [dict get $kit_cells $path]] - [llength $dropped]} {
        fail "[file tail $path]: $left cells left after dropping [llength $dropped]"
    }
    write_text $copy $text
    incr filtered
}
puts "lib: [llength $liberty_files] Liberty files, $filtered without their banned cells"
