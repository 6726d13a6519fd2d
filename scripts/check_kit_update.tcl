# Kit update against the installed kit, value by value
# usage: tclsh scripts/check_kit_update.tcl -kit PLATFORM_DIR -update DIR [-rc FILE] [-rules FILE] [-banned FILE] LIBERTY...

set faults 0
proc fault {message} {
    global faults
    incr faults
    if {$faults <= 20} { puts "FAIL  $message" }
}

set options [dict create -kit "" -update ""]
set liberty_files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {[string match -* $word]} {
        dict set options $word [lindex $argv [incr index]]
    } else {
        lappend liberty_files $word
    }
}
foreach option [dict keys $options] {
    if {$option ni {-kit -update -rc -rules -banned}} { fault "unknown option $option" }
}
set kit_dir [dict get $options -kit]
set update_dir [dict get $options -update]
foreach {option file} {-rc layer_rc.tcl -rules rcx_patterns.rules -banned banned_cells.txt} {
    if {![dict exists $options $option]} { dict set options $option $update_dir/$file }
}
set cap_scale 1.12
set scaled_metals {1 2 3 4 5 6 7}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc missing {args} {
    set count 0
    foreach path $args {
        if {![file isfile $path]} {
            fault "$path is missing"
            incr count
        }
    }
    return $count
}

proc read_lines {path} {
    split [read_text $path] \n
}

proc line_count {lines} {
    if {[llength $lines] > 0 && [lindex $lines end] eq ""} { return [expr {[llength $lines] - 1}] }
    llength $lines
}

# Half a unit in the last printed digit of a number
proc half_unit {text} {
    if {![regexp {^-?[0-9]*(?:\.([0-9]*))?(?:[eE]([-+]?[0-9]+))?$} $text -> fraction exponent]} {
        return 0.0
    }
    if {$exponent eq ""} { set exponent 0 }
    expr {0.5 * 10.0 ** ($exponent - [string length $fraction])}
}

# One value against its kit value, tallied by class
set classes [dict create]
proc compare {where class expected kit_text new_text} {
    global classes
    if {![string is double -strict $kit_text] || ![string is double -strict $new_text]} {
        fault "$where: \"$new_text\" against \"$kit_text\" is no number"
        return
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create target $expected count 0 zero 0 low {} high {}]
    }
    dict with classes $class {
        incr count
        if {$kit_text == 0} {
            incr zero
        } else {
            set ratio [expr {double($new_text) / $kit_text}]
            if {$low eq "" || $ratio < $low} { set low $ratio }
            if {$high eq "" || $ratio > $high} { set high $ratio }
        }
    }
    set error [expr {abs($new_text - $expected * $kit_text)}]
    if {$error > [half_unit $new_text] + 1e-12 * abs($new_text)} {
        set ratio "of a zero"
        if {$kit_text != 0} { set ratio [format %.4f [expr {double($new_text) / $kit_text}]] }
        fault "$where: $class $new_text against $kit_text, ratio $ratio, expected $expected"
    }
}

proc summary {} {
    global classes
    dict for {class tally} $classes {
        dict with tally {
            set ratios [expr {$low eq "" ? "all zero" : [format "ratio %.6f to %.6f" $low $high]}]
            puts [format "  %-28s %5d values, %4d zero, %s (expected %s)" $class $count $zero $ratios $target]
        }
    }
    set classes [dict create]
}

# Layer RC
set kit_lines {}
set new_lines {}
if {![missing $kit_dir/setRC.tcl [dict get $options -rc]]} {
    set kit_lines [read_lines $kit_dir/setRC.tcl]
    set new_lines [read_lines [dict get $options -rc]]
}
set name [file tail [dict get $options -rc]]
if {[llength $kit_lines] != [llength $new_lines]} {
    fault "$name has [line_count $new_lines] lines, the kit's setRC.tcl [line_count $kit_lines]"
}
set line_number 0
foreach kit_line $kit_lines new_line $new_lines {
    incr line_number
    set where "$name line $line_number"
    if {[regexp {^\s*(#.*)?$} $kit_line]} {
        if {$new_line ne $kit_line} { fault "$where: differs from the kit's \"$kit_line\"" }
        continue
    }
    if {[regexp {^set_layer_rc -layer M([0-9]+) -resistance (\S+) -capacitance (\S+)$} $kit_line -> metal kit_resistance kit_capacitance]} {
        if {![regexp "^set_layer_rc -layer M$metal -resistance (\\S+) -capacitance (\\S+)\$" $new_line -> resistance capacitance]} {
            fault "$where: unparsed line \"$new_line\""
            continue
        }
        compare $where resistance 1.00 $kit_resistance $resistance
        if {$metal in $scaled_metals} {
            compare "$where (M$metal)" "M1 to M7 capacitance" $cap_scale $kit_capacitance $capacitance
        } else {
            compare "$where (M$metal)" "M8 and M9 capacitance" 1.00 $kit_capacitance $capacitance
        }
    } elseif {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)$} $kit_line -> via kit_resistance]} {
        if {![regexp "^set_layer_rc -via $via -resistance (\\S+)\$" $new_line -> resistance]} {
            fault "$where: unparsed line \"$new_line\""
            continue
        }
        compare $where resistance 1.00 $kit_resistance $resistance
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $kit_line -> kind kit_resistance kit_capacitance]} {
        if {![regexp "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)\$" $new_line -> resistance capacitance]} {
            fault "$where: unparsed line \"$new_line\""
            continue
        }
        compare $where resistance 1.00 $kit_resistance $resistance
        compare "$where ($kind wires)" "wire capacitance" $cap_scale $kit_capacitance $capacitance
    } else {
        fault "setRC.tcl line $line_number: unparsed line \"$kit_line\""
    }
}
puts "$name against the kit's setRC.tcl, [line_count $kit_lines] lines"
summary

# Extraction rules
# Rows are spacing, coupling, fringe and resistance, but spacing, spacing, spacing and resistance in RESOVER
# tables. A capacitance belongs to the metal of the table heading.
set kit_lines {}
set new_lines {}
if {![missing $kit_dir/rcx_patterns.rules [dict get $options -rules]]} {
    set kit_lines [read_lines $kit_dir/rcx_patterns.rules]
    set new_lines [read_lines [dict get $options -rules]]
}
set name [file tail [dict get $options -rules]]
if {[llength $kit_lines] != [llength $new_lines]} {
    fault "$name has [line_count $new_lines] lines, the kit's rcx_patterns.rules [line_count $kit_lines]"
}
set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set row_pattern "^($number) ($number) ($number) ($number)\$"
set heading_metal ""
set table ""
set rows_left 0
set tables 0
set line_number 0
foreach kit_line $kit_lines new_line $new_lines {
    incr line_number
    set where "$name line $line_number"
    if {$rows_left > 0} {
        incr rows_left -1
        if {![regexp $row_pattern $kit_line -> kit_spacing kit_first kit_second kit_resistance]} {
            fault "rcx_patterns.rules line $line_number: unparsed row \"$kit_line\""
            continue
        }
        if {![regexp $row_pattern $new_line -> spacing first second resistance]} {
            fault "$where: unparsed row \"$new_line\" in $table"
            continue
        }
        compare "$where, $table" spacing 1.00 $kit_spacing $spacing
        compare "$where, $table" resistance 1.00 $kit_resistance $resistance
        if {[string match "* RESOVER *" $table]} {
            compare "$where, $table" spacing 1.00 $kit_first $first
            compare "$where, $table" spacing 1.00 $kit_second $second
        } elseif {$heading_metal in $scaled_metals} {
            compare "$where, $table, coupling" "M1 to M7 capacitance" $cap_scale $kit_first $first
            compare "$where, $table, fringe" "M1 to M7 capacitance" $cap_scale $kit_second $second
        } else {
            compare "$where, $table, coupling" "M8 and above capacitance" 1.00 $kit_first $first
            compare "$where, $table, fringe" "M8 and above capacitance" 1.00 $kit_second $second
        }
        continue
    }
    if {$new_line ne $kit_line} {
        fault "$where: \"$new_line\" differs from the kit's \"$kit_line\""
    }
    if {[regexp {^Metal ([0-9]+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $kit_line -> heading_metal]} {
    } elseif {[regexp {^Metal ([0-9]+) (RESOVER|OVER|UNDER|DIAGUNDER) [0-9]+$} $kit_line -> table_metal]
              || [regexp {^Metal ([0-9]+) OVER [0-9]+ UNDER [0-9]+$} $kit_line -> table_metal]} {
        if {$table_metal ne $heading_metal} { fault "rcx_patterns.rules line $line_number: table outside its heading" }
        set table $kit_line
        incr tables
    } elseif {[regexp {^DIST count ([0-9]+) width \S+$} $kit_line -> rows_left]} {
    } elseif {$kit_line eq "END DIST" || [regexp {^\s*$} $kit_line]
              || [regexp {^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount [0-9]+|DensityRate [0-9 ]+|DensityModel [0-9]+|END DensityModel [0-9]+)$} $kit_line]
              || [regexp {^WIDTH Table [0-9]+ entries:[ 0-9.]*$} $kit_line]} {
    } else {
        fault "rcx_patterns.rules line $line_number: unparsed line \"$kit_line\""
    }
}
if {$rows_left > 0} { fault "rcx_patterns.rules: the last DIST table ends early" }
puts "$name against the kit's rcx_patterns.rules, [line_count $kit_lines] lines, $tables tables"
summary

# Banned cells in the kit's Liberty
proc liberty_cells {path} {
    lmap {line cell} [regexp -all -inline -line {^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)} [read_text $path]] { set cell }
}

set kit_cells [dict create]
if {[llength $liberty_files] == 0} { fault "no Liberty files given" }
foreach path $liberty_files {
    if {[missing $path]} continue
    foreach cell [liberty_cells $path] { dict lappend kit_cells $cell [file tail $path] }
}
set banned_file [dict get $options -banned]
set banned {}
set banned_lines {}
if {![missing $banned_file]} { set banned_lines [read_lines $banned_file] }
foreach line $banned_lines {
    if {$line eq ""} continue
    if {![regexp {^[A-Za-z0-9_]+$} $line]} {
        fault "[file tail $banned_file]: unparsed line \"$line\""
        continue
    }
    lappend banned $line
    if {![dict exists $kit_cells $line]} { fault "[file tail $banned_file]: $line is not in the kit's Liberty" }
}
if {[llength $banned] == 0} { fault "[file tail $banned_file] lists no cell" }
if {$banned ne [lsort -unique $banned]} { fault "[file tail $banned_file] is not sorted or repeats a cell" }

set dont_use_file [file rootname $banned_file].tcl
if {[missing $dont_use_file]} {
} elseif {![regexp {set_dont_use \{([^\}]*)\}} [read_text $dont_use_file] -> barred]} {
    fault "[file tail $dont_use_file] has no set_dont_use"
} elseif {[lsort $barred] ne [lsort $banned]} {
    fault "[file tail $dont_use_file] does not bar exactly the cells of [file tail $banned_file]"
}
puts "[file tail $banned_file]: [llength $banned] cells, checked against [dict size $kit_cells] cells of [llength $liberty_files] Liberty files"

# Liberty copies without the banned cells
set dropped 0
foreach path $liberty_files {
    set copy $update_dir/lib/[file tail $path]
    if {[missing $path $copy]} continue
    set kit_list [liberty_cells $path]
    set copy_list [liberty_cells $copy]
    set expected {}
    foreach cell $kit_list {
        if {$cell in $banned} { incr dropped } else { lappend expected $cell }
    }
    if {$copy_list ne $expected} {
        fault "lib/[file tail $path] does not hold exactly the kit's cells less the banned ones"
    }
}
puts "lib: [llength $liberty_files] Liberty copies, $dropped banned cells dropped"

if {$faults > 20} { puts "... [expr {$faults - 20}] more faults" }
if {$faults > 0} {
    puts "KIT UPDATE FAIL"
    exit 1
}
puts "KIT UPDATE PASS"
