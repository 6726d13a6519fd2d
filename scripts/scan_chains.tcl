# Traces each scan chain of a netlist back from scan_out to scan_in: tclsh scan_chains.tcl NETLIST CHAINS_OUT

lassign $argv netlist chains_file
set chain_count 16

# drivers of nets
set file [open $netlist]
set text [read $file]
close $file

set output_pins {Y QN Q GCLK CON SN H L}
set scan_registers {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell inst body]} {
    continue
  }
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
    if {$pin in $output_pins && $net ne ""} {
      set driver($net) [list $inst $cell]
    }
  }
  set instance($inst) $pins
  if {[string match SDF* $cell]} {
    lappend scan_registers $inst
  }
}

# Walk
# Buffers and inverters on a link are followed, so hold buffers that the layout adds do not break a chain.
set chains {}
set broken 0
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set fault ""
  while {$net ne "scan_in\[$chain\]"} {
    if {![info exists driver($net)]} {
      set fault "net $net has no cell driver"
      break
    }
    lassign $driver($net) inst cell
    switch -glob $cell {
      BUF* - HB* {
        set net [dict get $instance($inst) A]
      }
      INV* - CKINV* {
        incr inversions
        set net [dict get $instance($inst) A]
      }
      SDF* {
        if {[dict exists $on_chain $inst]} {
          set fault "$inst is already on chain [dict get $on_chain $inst]"
          break
        }
        dict set on_chain $inst $chain
        incr length
        incr inversions
        set net [dict get $instance($inst) SI]
      }
      default {
        set fault "net $net is driven by $cell $inst"
        break
      }
    }
  }
  if {$fault ne ""} {
    puts [format "chain %2d  broken after %d registers from scan_out: %s" $chain $length $fault]
    incr broken
    continue
  }
  puts [format "chain %2d  %5d registers  %s" $chain $length \
    [expr {$inversions % 2 ? "inverted" : "not inverted"}]]
  lappend chains [list $chain $length [expr {$inversions % 2}]]
}

# Every scan register on exactly one chain
set missing [expr {[llength $scan_registers] - [dict size $on_chain]}]
puts "[dict size $on_chain] of [llength $scan_registers] scan registers on the chains"
if {$broken || $missing} {
  puts "FAIL: $broken chains broken, $missing scan registers on no chain"
  exit 1
}

set file [open $chains_file w]
foreach entry $chains {
  puts $file [join $entry " "]
}
close $file
