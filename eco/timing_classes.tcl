# Setup and hold of a routed database on extracted wires, worst path by class, in one mode

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/corners.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl

# Extraction with the rules given
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TIMING_RULES)
write_spef $::env(TIMING_SPEF)
read_spef $::env(TIMING_SPEF)

# Banned instances by master
set banned {}
if {[info exists ::env(BANNED_CELLS)]} {
  set banned_file [open $::env(BANNED_CELLS)]
  set banned [split [string trim [read $banned_file]] "\n"]
  close $banned_file
}
set banned_count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    dict incr banned_count $master
  }
}
set total 0
dict for {master count} $banned_count {
  puts [format "banned %-24s %5d" $master $count]
  incr total $count
}
puts "banned instances: $total"

# Path classes, by start and end
proc path_class {start end} {
  if {[regexp {^ft_|u_feedthrough} $start] || [regexp {^ft_|u_feedthrough} $end]} {
    return feedthrough
  }
  if {[regexp {^scan_in|/SI$} $start] || [regexp {/SI$} $end]} {
    return scan_in
  }
  if {[regexp {^snoop} $start] || [regexp {u_snoop} $start]} {
    return snoop_to_tags
  }
  if {[regexp {u_buffer[0-3]} $start] || [regexp {u_buffer[0-3]} $end]} {
    return copy_buffer
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return ports
  }
  if {[regexp {^(u_[a-z_]+)} $end -> module]} {
    return "register:$module"
  }
  return register
}

foreach {corner delay} {slow max fast min fast max slow min} {
  set worst [dict create]
  set failing [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
    if {$slack < 0} {
      dict incr failing $class
    }
  }
  puts "[expr {$delay eq {max} ? {setup} : {hold}}] at $corner, ends within 100 ps of failing, worst by class:"
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts [format "  %-24s %8.1f ps  %4d failing  %s -> %s" $class $slack \
      [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] $start $end]
  }
  if {![dict size $worst]} {
    puts "  none"
  }
}

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -fields {slew capacitance fanout}
report_tns
report_tns -min
puts "Timing: setup slack [corner_slack slow max] (slow), [corner_slack fast max] (fast); hold slack [corner_slack fast min] (fast), [corner_slack slow min] (slow)"
