# Change lists of metal-only changes: reading, checking against a layout, applying, and the cells they keep
#
# A change list gives one pin move a line, "INSTANCE/PIN NET", where NET "-" leaves the pin open, and a
# line "net NAME" for each net that the change adds. A # starts a comment. Names are taken as written,
# so they carry no Tcl quoting.

set cell_words {add insert create remove delete move place resize swap replace size}

# Lines of a change list as {number fields}, without comments and blank lines
proc change_lines {file} {
  if {![file readable $file]} {
    error "cannot read the change list $file"
  }
  set channel [open $file]
  set lines {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    regsub {#.*$} $line {} line
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] > 0} {
      lappend lines [list $number $fields]
    }
  }
  close $channel
  return $lines
}

# Instance and pin of INSTANCE/PIN, split at the last slash
proc split_pin {text} {
  set slash [string last / $text]
  if {$slash <= 0 || $slash == [string length $text] - 1} {
    return {}
  }
  return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

# Moves of a change list as {instance pin net}, and the nets it adds, without looking at a layout
proc parse_pin_moves {file} {
  set moves {}
  set new_nets {}
  foreach entry [change_lines $file] {
    lassign $entry number fields
    if {[lindex $fields 0] eq "net" && [llength $fields] == 2} {
      lappend new_nets [lindex $fields 1]
    } elseif {[llength $fields] == 2 && [split_pin [lindex $fields 0]] ne {}} {
      lappend moves [list {*}[split_pin [lindex $fields 0]] [lindex $fields 1]]
    }
  }
  return [list $moves $new_nets]
}

# Every fault of a change list against the loaded layout. A change may move pins between nets and add nets,
# and nothing else: a line that names a cell operation, or an instance that the layout does not hold, would
# add, remove, move or resize a cell and is refused.
proc check_pin_moves {file} {
  global cell_words
  set block [ord::get_db_block]
  set faults {}
  set moves {}
  set new_nets {}
  set used_nets {}
  set pins_seen [dict create]
  foreach entry [change_lines $file] {
    lassign $entry number fields
    set first [lindex $fields 0]
    if {[string tolower $first] in $cell_words} {
      lappend faults "line $number '$first' would change a cell, and a metal-only change moves pins alone"
      continue
    }
    if {$first eq "net"} {
      if {[llength $fields] != 2} {
        lappend faults "line $number: 'net' takes one name"
      } elseif {[$block findNet [lindex $fields 1]] ne "NULL"} {
        lappend faults "line $number: net [lindex $fields 1] is in the layout already"
      } elseif {[lindex $fields 1] in $new_nets} {
        lappend faults "line $number: net [lindex $fields 1] is added twice"
      } else {
        lappend new_nets [lindex $fields 1]
      }
      continue
    }
    set parts [split_pin $first]
    if {[llength $fields] != 2 || $parts eq {}} {
      lappend faults "line $number is not INSTANCE/PIN NET: [join $fields { }]"
      continue
    }
    lassign $parts instance pin
    set net [lindex $fields 1]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      lappend faults "line $number: no instance $instance in the layout, so the change would add a cell"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend faults "line $number: $instance ([[$inst getMaster] getName]) has no pin $pin"
      continue
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
      lappend faults "line $number: $instance/$pin is a supply pin"
      continue
    }
    if {[dict exists $pins_seen $first]} {
      lappend faults "line $number: $first is moved on line [dict get $pins_seen $first] already"
      continue
    }
    dict set pins_seen $first $number
    if {$net ne "-" && $net ni $new_nets && [$block findNet $net] eq "NULL"} {
      lappend faults "line $number: no net $net in the layout, and no 'net $net' line above"
      continue
    }
    if {$net ne "-"} {
      set target [$block findNet $net]
      if {$target ne "NULL" && [$target getSigType] in {POWER GROUND}} {
        lappend faults "line $number: $net is a supply net"
        continue
      }
      lappend used_nets $net
    }
    lappend moves [list $instance $pin $net]
  }
  foreach net $new_nets {
    if {$net ni $used_nets} {
      lappend faults "net $net is added but no pin moves onto it"
    }
  }
  if {[llength $moves] == 0 && [llength $faults] == 0} {
    lappend faults "$file holds no pin move"
  }
  return [list $faults $moves $new_nets]
}

# Applies checked moves, and returns the names of the nets that lose or gain a pin. odb refuses to
# reconnect a pin of a dont_touch instance (ODB-0370), so the mark is lifted on the instances that move a
# pin and set again once all pins are moved.
proc apply_pin_moves {moves new_nets} {
  set block [ord::get_db_block]
  foreach name $new_nets {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "pin moves: cannot create net $name"
    }
    $net setSigType SIGNAL
  }

  set kept [dict create]
  foreach move $moves {
    set inst [$block findInst [lindex $move 0]]
    if {[$inst isDoNotTouch]} {
      dict set kept [$inst getName] $inst
      $inst setDoNotTouch 0
    }
  }

  set touched {}
  foreach move $moves {
    lassign $move instance pin net
    set iterm [[$block findInst $instance] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  foreach move $moves {
    lassign $move instance pin net
    if {$net ne "-"} {
      [[$block findInst $instance] findITerm $pin] connect [$block findNet $net]
      lappend touched $net
    }
  }

  dict for {name inst} $kept {
    $inst setDoNotTouch 1
  }
  return [lsort -unique $touched]
}

# Faults of the touched nets after the moves: a net with two drivers, or loads and no driver
proc net_faults {nets} {
  set block [ord::get_db_block]
  set faults {}
  foreach name $nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 1} {
      lappend faults "net $name would have $drivers drivers"
    } elseif {$drivers == 0 && $loads > 0} {
      lappend faults "net $name would have $loads loads and no driver"
    }
  }
  return $faults
}

# Every instance with its cell, place, orientation and placement status, fill and taps included
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc write_cell_states {file source} {
  set channel [open $file.new w]
  puts $channel "# Generated by metal/pin_moves.tcl from $source: instance, cell, x and y in database units, orientation, status"
  dict for {name state} [cell_states] {
    puts $channel "$name $state"
  }
  close $channel
  file rename -force $file.new $file
}

proc read_cell_states {file} {
  set states [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
      close $channel
      error "cannot parse the cell list $file: $line"
    }
    dict set states [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $states
}

# Differences between two sets of cell states, as lists of added, removed, resized and moved instances
proc cell_changes {before after} {
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
      continue
    }
    set now [dict get $after $name]
    if {[lindex $now 0] ne [lindex $state 0]} {
      lappend resized "$name ([lindex $state 0] to [lindex $now 0])"
    }
    if {[lrange $now 1 end] ne [lrange $state 1 end]} {
      lappend moved "$name ([lrange $state 1 end] to [lrange $now 1 end])"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend added "$name ([lindex $state 0])"
    }
  }
  return [list $added $removed $resized $moved]
}

# Faults from cell_changes, each with a count and its first names
proc cell_change_faults {before after} {
  set faults {}
  foreach list [cell_changes $before $after] kind {added removed resized "moved or re-marked"} {
    if {[llength $list] > 0} {
      set shown [lrange $list 0 2]
      if {[llength $list] > 3} {
        lappend shown "[expr {[llength $list] - 3}] more"
      }
      lappend faults "[llength $list] [expr {[llength $list] == 1 ? "cell" : "cells"}] $kind ([join $shown {, }])"
    }
  }
  return $faults
}

# A summary of each net's detailed wire, so that rerouted nets can be counted
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set signatures [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $signatures
}

# The change list checked against the loaded layout, or the verdict that refuses it and the end of the run
proc checked_pin_moves {file} {
  lassign [check_pin_moves $file] faults moves new_nets
  refuse_change $file $faults
  return [list $moves $new_nets]
}

proc refuse_change {file faults} {
  if {[llength $faults] == 0} {
    return
  }
  foreach fault $faults {
    puts "  $fault"
  }
  puts "METAL CHANGE REFUSED: $file: [join $faults {; }]"
  exit 1
}

# Worst slack of the paths through a pin at one corner
proc through_slack {pin corner delay} {
  with_output_to_variable text [list report_checks -through [get_pins $pin] -path_delay $delay -corner $corner \
    -format slack_only]
  set worst {}
  foreach value [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text] {
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
