# Worst setup at SS and hold at FF through each net of the layout that a change list names, on wires
# extracted with the raised rules: run on the base and on the changed layout to compare the two

set metal_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $metal_dir .. flow]]
set rules $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
source $flow_dir/corners.tcl
read_db $::env(NET_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
source $metal_dir/pin_moves.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(NET_TIMING_SPEF)
read_spef $::env(NET_TIMING_SPEF)

proc net_slack {net corner delay} {
  with_output_to_variable text [list report_checks -through [get_nets $net] -path_delay $delay -corner $corner \
    -format slack_only]
  set worst {}
  foreach value [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text] {
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq {}} {
    return "-"
  }
  return $worst
}

set block [ord::get_db_block]
set names {}
foreach entry [change_lines $::env(METAL_CHANGE)] {
  lassign $entry number fields
  set net [lindex $fields 1]
  if {[lindex $fields 0] ne "net" && [llength $fields] == 2 && $net ni $names && ![string match spare_* $net]
      && [$block findNet $net] ne "NULL" && [[$block findNet $net] getWire] ne "NULL"} {
    lappend names $net
  }
}
foreach name [lsort $names] {
  set ports [llength [[$block findNet $name] getBTerms]]
  puts "Net $name: setup [net_slack $name slow max] ps (SS), hold [net_slack $name fast min] ps (FF)[expr {$ports > 0 ? ", on a port" : ""}]"
}
