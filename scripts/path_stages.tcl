# Stage delays of the worst setup path of each PATH_PAIRS entry (start>end, or an endpoint alone), with
# each cell's place

source [file join [file dirname [file normalize [info script]]] load_layout.tcl]

if {![info exists ::env(PATH_PAIRS)] || [llength $::env(PATH_PAIRS)] == 0} {
  stop "PATH_PAIRS names no path"
}

# Spare cells, for the distance from each cell of a path to the nearest one
set spare_places {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_places {*}[$inst getLocation]
  }
}

proc nearest_spare {x y} {
  if {[llength $::spare_places] == 0} {
    return -
  }
  set best {}
  foreach {spare_x spare_y} $::spare_places {
    set distance [expr {abs($spare_x / double($::dbu) - $x) + abs($spare_y / double($::dbu) - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  format %.1f $best
}

proc place_of {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return "- - -"
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $::dbu}]
  set y [expr {double($y) / $::dbu}]
  format "%.2f %.2f %s" $x $y [nearest_spare $x $y]
}

proc one_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    stop "no single pin $name"
  }
  return $pins
}

foreach pair $::env(PATH_PAIRS) {
  set ends [split $pair >]
  set end [lindex $ends end]
  set pins [one_pin $end]
  set from {}
  if {[llength $ends] == 2} {
    set from [list -from [one_pin [lindex $ends 0]]]
  }
  set paths [find_timing_paths -path_delay max {*}$from -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    stop "no setup path $pair"
  }
  set path [lindex $paths 0]
  puts ""
  puts "PATH [get_full_name [get_property $path startpoint]] -> $end slack [format %.2f [get_property $path slack]]"

  # Clock arrivals and checks, from the path's own report
  with_output_to_variable report {report_checks -path_delay max {*}$from -to $pins -format full_clock_expanded -digits 2}
  set clocks {launch {} capture {}}
  set side launch
  foreach line [split $report \n] {
    if {[regexp {^\s+([0-9.]+)\s+[0-9.]+\s+clock \S+ \(rise edge\)} $line -> edge]} {
      set side [expr {$edge > 0 ? "capture" : "launch"}]
    }
    if {[regexp {([-0-9.]+)\s+\^ (\S+)/CLK } $line -> time pin]} {
      dict set clocks $side [list $pin $time]
    }
    foreach label {"clock reconvergence pessimism" "library setup time" "clock uncertainty"} {
      if {[regexp "^\\s+(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+$label" $line -> value]} {
        puts "CHECK $label $value"
      }
    }
  }
  dict for {side clock} $clocks {
    if {$clock eq {}} {
      stop "no $side clock arrival in the report of $pair"
    }
    puts "CLOCK $side [lindex $clock 0] [lindex $clock 1]"
  }

  # kind, pin, master, x and y (um), distance to the nearest spare cell (um), increment and arrival (ps).
  # A wire ends on an input pin and a cell arc on an output pin.
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set master [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set kind [expr {[get_property $pin direction] eq "output" ? "cell" : "wire"}]
    set step [expr {$previous eq {} ? 0.0 : $arrival - $previous}]
    puts [format "STAGE %-4s %-48s %-22s %s %8.2f %8.2f" $kind [get_full_name $pin] $master [place_of $pin] $step $arrival]
    set previous $arrival
  }
}
puts ""
puts "ANALYSIS DONE"
