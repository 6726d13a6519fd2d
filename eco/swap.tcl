# Kit-update ECO, step 1: every banned cell of the frozen layout becomes allowed cells in its place

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set eco_dir $::env(ECO_DIR)
source $flow_dir/corners.tcl
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/settings.tcl
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
source $::env(KIT_UPDATE_DIR)/banned_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set banned {}
set banned_file [open $::env(KIT_UPDATE_DIR)/banned_cells.txt]
while {[gets $banned_file line] >= 0} {
  if {[string trim $line] ne {}} {
    lappend banned [string trim $line]
  }
}
close $banned_file

# Fill comes back at the end; its removal frees the whitespace that the new cells need.
remove_fillers

# Unchanged cells
# Every cell of the frozen layout that stays is recorded with its placement status, so that the
# legalizer moves only new cells and the status can be given back afterwards.
set kept_status [dict create]
foreach inst [$block getInsts] {
  dict set kept_status [$inst getName] [$inst getPlacementStatus]
}

proc master_of {family vt} {
  set master [[ord::get_db] findMaster ${family}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "swap: no ${family}_ASAP7_75t_$vt in the kit"
  }
  return $master
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set new_count 0
set new_places [dict create]
proc new_cell {family vt name_base suffix old connections} {
  global block new_count new_places
  set inst [odb::dbInst_create $block [master_of $family $vt] ${name_base}_$suffix]
  if {$inst eq "NULL"} {
    error "swap: cannot create ${name_base}_$suffix"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient [$old getOrient]
  lassign [$old getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set new_places [$inst getName] [list $x $y]
  incr new_count
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "swap: cannot create net $name"
  }
  return $net
}

# Replacements
# A full adder's or majority cell's carry becomes AO21 or AOI21 of the carry input with OR2 and AND2 of
# the other two, so that a ripple chain keeps one gate a bit on its carry path. The carry input is
# the one that a replaced adder or majority cell drives, directly or through an inverter; elsewhere it
# is CI or C. A full adder's inverted sum SN is XNOR2(XOR2(A, B), CI). Each replacement keeps the
# threshold voltage of the cell that it replaces, and a banned flop is resized to the next drive of
# its family.
proc carry_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(FA|MAJ)} $master]} {
      return 1
    }
    if {[regexp {^INV} $master]} {
      return [carry_driven [[$driver findITerm A] getNet]]
    }
  }
  return 0
}

# inputs in the order {other other carry}
proc carry_order {inst pins} {
  foreach pin $pins {
    if {[carry_driven [net_of $inst $pin]]} {
      return [concat [lsearch -all -inline -not -exact $pins $pin] $pin]
    }
  }
  return $pins
}

proc carry_cells {inst vt base inputs output inverted} {
  lassign $inputs first second carry
  set either [new_net ${base}_either_net]
  set both [new_net ${base}_both_net]
  new_cell OR2x2 $vt $base either $inst [list A $first B $second Y $either]
  new_cell AND2x2 $vt $base both $inst [list A $first B $second Y $both]
  if {$inverted} {
    new_cell AOI21x1 $vt $base carry $inst [list A1 $carry A2 $either B $both Y $output]
  } else {
    new_cell AO21x2 $vt $base carry $inst [list A1 $carry A2 $either B $both Y $output]
  }
}

# Carry inputs are found on the frozen netlist, before any cell is replaced.
set carry_orders [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $banned && [regexp {^FA} $master_name]} {
    dict set carry_orders [$inst getName] [carry_order $inst {A B CI}]
  } elseif {$master_name in $banned && [regexp {^MAJ} $master_name]} {
    dict set carry_orders [$inst getName] [carry_order $inst {A B C}]
  }
}

set replaced [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned} {
    continue
  }
  if {![regexp {^([A-Za-z0-9]+?)(x\d+|xp\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive vt]} {
    error "swap: cannot read the master $master_name"
  }
  set name [$inst getName]
  set base eco_[string map {/ _ . _ [ _ ] _ \\ {}} $name]
  switch -regexp -- $family {
    {^MAJI?$} {
      set order [dict get $carry_orders $name]
      set inputs [lmap pin $order {net_of $inst $pin}]
      set y [net_of $inst Y]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$y ne "NULL"} {
        carry_cells $inst $vt $base $inputs $y [expr {$family eq "MAJI"}]
      }
      dict incr replaced $master_name
      odb::dbInst_destroy $inst
    }
    {^FA$} {
      set order [dict get $carry_orders $name]
      set inputs [lmap pin $order {net_of $inst $pin}]
      set carry_n [net_of $inst CON]
      set sum_n [net_of $inst SN]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$carry_n ne "NULL"} {
        carry_cells $inst $vt $base $inputs $carry_n 1
      }
      if {$sum_n ne "NULL"} {
        lassign $inputs first second carry
        set half [new_net ${base}_half_net]
        new_cell XOR2x2 $vt $base half $inst [list A $first B $second Y $half]
        new_cell XNOR2x2 $vt $base sum $inst [list A $half B $carry Y $sum_n]
      }
      dict incr replaced $master_name
      odb::dbInst_destroy $inst
    }
    {^(DFF|SDF)} {
      set larger {}
      foreach step {2 3 4} {
        set candidate [[ord::get_db] findMaster ${family}x${step}_ASAP7_75t_$vt]
        if {$candidate ne "NULL" && "${family}x${step}_ASAP7_75t_$vt" ni $banned} {
          set larger $candidate
          break
        }
      }
      if {$larger eq {}} {
        error "swap: no allowed drive of $family for $name"
      }
      lassign [$inst getLocation] x y
      $inst swapMaster $larger
      $inst setPlacementStatus PLACED
      dict set new_places $name [list $x $y]
      dict incr resized $master_name
    }
    default {
      error "swap: no replacement for $master_name ($name)"
    }
  }
}
set carry_pins [dict create]
dict for {name order} $carry_orders {
  dict incr carry_pins [lindex $order end]
}
puts "Swap: carry inputs by pin: $carry_pins"
dict for {master count} $replaced {
  puts [format "Replaced %5d %s" $count $master]
}
dict for {master count} $resized {
  puts [format "Resized  %5d %s" $count $master]
}
puts "Swap: $new_count cells added"

# No banned cell may be left.
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
if {$left} {
  error "swap: $left banned cells left"
}

# Legalization
# Unchanged cells are locked, so the legalizer moves only the new and resized ones into the
# whitespace around them.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $kept_status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $kept_status [$inst getName]]
  }
}
check_placement -verbose
global_connect

# Displacement of the new and resized cells from where the banned cell stood
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set worst 0.0
dict for {name place} $new_places {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "Swap: %d cells placed, moved %.2f um on average and %.2f um at most" [dict size $new_places] \
  [expr {[dict size $new_places] ? $total / [dict size $new_places] : 0.0}] $worst]

# Nets on the new and resized cells lose their wires, so that the router connects them afresh.
set cleared 0
foreach name [dict keys $new_places] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "Swap: wires of $cleared nets cleared"

write_db $eco_dir/1_swap.odb
