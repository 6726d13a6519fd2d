# Change list of a metal-only change from its description: the nets it joins are found by register name, and
# each gate and register is taken from the spares along the logic outward from the pins that it drives

set metal_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $metal_dir .. flow]]
set build_dir $::env(METAL_DIR)
set start_db $::env(METAL_START)
set logic_file $::env(METAL_LOGIC)
set change_file $::env(METAL_LOGIC_CHANGE)
source $flow_dir/corners.tcl
read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $flow_dir/spare_cells.tcl
source $metal_dir/pin_moves.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# input pins of each spare kind, in the order that the description gives them
set kinds {
  nand2 {nand2_0 nand2_1} {A B}
  nor2  {nor2_0 nor2_1}   {A B}
  and2  {and2}            {A B}
  or2   {or2}             {A B}
  nand3 {nand3}           {A B C}
  nor3  {nor3}            {A B C}
  xor2  {xor2}            {A B}
  xnor2 {xnor2}           {A B}
  aoi22 {aoi22}           {A1 A2 B1 B2}
  oai22 {oai22}           {A1 A2 B1 B2}
  ao22  {mux}             {A1 A2 B1 B2}
  inv   {inverter_0 inverter_1 inverter_2} {A}
  buf   {buffer}          {A}
}
set kind_roles [dict create]
set kind_pins [dict create]
foreach {kind roles pins} $kinds {
  dict set kind_roles $kind $roles
  dict set kind_pins $kind $pins
}

proc fail {text} {
  puts "SPARE LOGIC FAIL: $text"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Registers by their RTL names: the database escapes brackets, and synthesis appends the kind of flop after a '$'
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
    set dollar [string first "\$" $name]
    if {$dollar > 0} {
      set name [string range $name 0 [expr {$dollar - 1}]]
    }
    dict lappend registers $name $inst
  }
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name in $::start_db"
  }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# A pin named by a path from a register: PIN, or PIN/PIN/... where each further pin is an input of the gate
# that drives the net on the pin before it
proc path_iterm {number register path} {
  set steps [split $path /]
  set iterm [[register_inst $register] findITerm [lindex $steps 0]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "line $number: $register has no connected pin [lindex $steps 0]"
  }
  foreach pin [lrange $steps 1 end] {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || [[$driver getMaster] isSequential]} {
      fail "line $number: $register $path: net [[$iterm getNet] getName] is not driven by a gate"
    }
    set iterm [$driver findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      fail "line $number: $register $path: [$driver getName] ([[$driver getMaster] getName]) has no connected input $pin"
    }
  }
  return $iterm
}

# A name given twice must find the same net both times.
proc name_net {number signal net_name} {
  if {[dict exists $::signals $signal] && [dict get $::signals $signal] ne [list net $net_name]} {
    fail "line $number: $signal is [dict get $::signals $signal] already, not net $net_name"
  }
  dict set ::signals $signal [list net $net_name]
}

# Description
set prefix {}
set signals [dict create]
set cuts {}
set spare_registers {}
set gates {}
set within {}
set channel [open $logic_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0} {
    continue
  }
  set word [lindex $fields 0]
  switch -- $word {
    prefix {
      set prefix [lindex $fields 1]
    }
    from {
      lassign $fields - signal register path
      set iterm [path_iterm $number $register $path]
      name_net $number $signal [[$iterm getNet] getName]
    }
    cut {
      lassign $fields - old new register path
      set iterm [path_iterm $number $register $path]
      name_net $number $old [[$iterm getNet] getName]
      lappend cuts [list [$iterm getInst] [[$iterm getMTerm] getName] $new]
    }
    within {
      lassign $fields - count clusters nearest pattern
      if {$clusters ne "clusters" || $nearest ne "nearest" || [llength $fields] != 5
          || ![string is integer -strict $count] || $count <= 0} {
        fail "line $number: a within line is 'within COUNT clusters nearest PATTERN'"
      }
      set within [list $count $pattern]
    }
    register {
      lassign $fields - output input near pattern as rtl_name
      if {$near ne "near" || $as ne "as" || [llength $fields] != 7} {
        fail "line $number: a register line is 'register QN D near PATTERN as RTL_REGISTER'"
      }
      lappend spare_registers [list $output $input $pattern $rtl_name]
      dict set signals $output [list register $output]
    }
    default {
      if {![dict exists $kind_pins $word]} {
        fail "line $number: unknown kind $word"
      }
      set inputs [lrange $fields 2 end]
      if {[llength $inputs] != [llength [dict get $kind_pins $word]]} {
        fail "line $number: $word takes [llength [dict get $kind_pins $word]] inputs"
      }
      lappend gates [list [lindex $fields 1] $word $inputs]
    }
  }
}
close $channel
if {$prefix eq {}} {
  fail "$logic_file gives no prefix for its nets"
}
foreach gate $gates {
  set output [lindex $gate 0]
  if {[dict exists $signals $output]} {
    fail "$output is driven twice"
  }
  dict set signals $output [list gate $output]
}

# Every name that a gate, a register or a cut takes must be driven.
foreach gate $gates {
  foreach input [lindex $gate 2] {
    if {$input ni {high low} && ![dict exists $signals $input]} {
      fail "gate [lindex $gate 0] reads $input, which nothing drives"
    }
  }
}
foreach entry $spare_registers {
  lassign $entry output input
  if {![dict exists $signals $input] || [lindex [dict get $signals $input] 0] ne "gate"} {
    fail "register $output takes $input, which no gate drives"
  }
}
foreach cut $cuts {
  set new [lindex $cut 2]
  if {![dict exists $signals $new] || [lindex [dict get $signals $new] 0] ne "gate"} {
    fail "[[lindex $cut 0] getName]/[lindex $cut 1] moves onto $new, which no gate drives"
  }
}

# Free spares: every input on its cluster's tie net and the output unused, or for a register D tied
# low. A spare register's QN stays on its scan chain.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster role]} {
    continue
  }
  set cluster [scan $cluster %d]
  set ties [list [spare_tie_net $cluster high] [spare_tie_net $cluster low]]
  set ok 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[[$inst getMaster] isSequential]} {
      if {$pin eq "D" && ($net eq "NULL" || [$net getName] ne [spare_tie_net $cluster low])} {
        set ok 0
      }
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
      set ok 0
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 && ![string match tie_* $role]} {
      set ok 0
    }
  }
  if {$ok} {
    dict lappend free $role [list $inst $cluster {*}[centre $inst]]
  }
}

# Only the clusters nearest a unit, where the description names them: the unit stands at the mean centre of
# its registers and a cluster at the mean centre of its cells, as the spare report places them
if {$within ne {}} {
  lassign $within count pattern
  set sum_x 0
  set sum_y 0
  set unit_registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [string match $pattern [$inst getName]]} {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr unit_registers
    }
  }
  if {$unit_registers == 0} {
    fail "no register matches $pattern"
  }
  set unit_x [expr {double($sum_x) / $unit_registers}]
  set unit_y [expr {double($sum_y) / $unit_registers}]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      dict lappend members [scan $cluster %d] [centre $inst]
    }
  }
  set by_distance {}
  dict for {cluster points} $members {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {double($sum_x) / [llength $points]}]
    set y [expr {double($sum_y) / [llength $points]}]
    lappend by_distance [list $cluster [expr {abs($x - $unit_x) + abs($y - $unit_y)}]]
  }
  set nearest [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$count - 1}]] {lindex $entry 0}]
  dict for {role entries} $free {
    dict set free $role [lmap entry $entries {
      expr {[lindex $entry 1] in $nearest ? $entry : [continue]}
    }]
  }
  puts "Spare logic: spares taken only from the $count clusters nearest $pattern:\
 [join [lmap cluster $nearest {format spare_%02d $cluster}] {, }]"
}

proc take_spare {roles x y} {
  set best {}
  foreach role $roles {
    if {![dict exists $::free $role]} {
      continue
    }
    foreach entry [dict get $::free $role] {
      lassign $entry inst cluster spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]
          || ($distance == [lindex $best 0] && [$inst getName] < [[lindex $best 1] getName])} {
        set best [list $distance $inst $cluster $role $spare_x $spare_y]
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best distance inst cluster role
  set left {}
  foreach entry [dict get $::free $role] {
    if {[lindex $entry 0] ne $inst} {
      lappend left $entry
    }
  }
  dict set ::free $role $left
  return $best
}

# Registers first, each nearest the registers that it serves
set placed [dict create]
set taken {}
foreach entry $spare_registers {
  lassign $entry output input pattern
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {name insts} $registers {
    if {[string match $pattern $name]} {
      foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    fail "register $output: no register matches $pattern"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  # only registers of the core clock, since the field is in the core domain
  set candidates {}
  foreach role {register_0 register_1} {
    if {![dict exists $free $role]} {
      continue
    }
    set kept {}
    foreach spare [dict get $free $role] {
      set clocks [get_property [get_pins [[lindex $spare 0] getName]/CLK] clocks]
      if {[lmap clock $clocks {get_property $clock full_name}] eq {clk}} {
        lappend kept $spare
      }
    }
    dict set free $role $kept
  }
  set best [take_spare {register_0 register_1} $x $y]
  if {$best eq {}} {
    fail "no free spare register of clk"
  }
  lassign $best distance inst cluster role
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    fail "[$inst getName] has no net on QN"
  }
  dict set signals $output [list net [$qn getName]]
  dict set placed $output [list $inst $cluster $role $distance [list $x $y]]
  lappend taken [list $output register [$inst getName] $cluster $distance]
}

# Loads of each gate: gates that read it, the cut pins that move onto it and the registers that it feeds
set load_gates [dict create]
set fixed_loads [dict create]
foreach gate $gates {
  dict set load_gates [lindex $gate 0] {}
  dict set fixed_loads [lindex $gate 0] {}
}
foreach gate $gates {
  foreach input [lindex $gate 2] {
    if {[dict exists $load_gates $input]} {
      dict lappend load_gates $input [lindex $gate 0]
    }
  }
}
foreach cut $cuts {
  dict lappend fixed_loads [lindex $cut 2] [centre [lindex $cut 0]]
}
foreach entry $spare_registers {
  lassign $entry output input
  dict lappend fixed_loads $input [centre [lindex [dict get $placed $output] 0]]
}

# Places of the cells that drive the layout's own nets that gates read
proc driver_point {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}
set fixed_sources [dict create]
foreach gate $gates {
  set points {}
  foreach input [lindex $gate 2] {
    if {$input ni {high low} && [lindex [dict get $signals $input] 0] eq "net"} {
      set point [driver_point [lindex [dict get $signals $input] 1]]
      if {$point ne {}} {
        lappend points $point
      }
    }
  }
  dict set fixed_sources [lindex $gate 0] $points
}

# Gates in order from the loads outward, in the order of the description where several are ready: a gate is
# placed once every gate that it drives has its spare, on the free spare of its kind nearest the mean of its
# loads and of the layout's cells that drive its inputs.
set gate_kind [dict create]
foreach gate $gates {
  dict set gate_kind [lindex $gate 0] [lindex $gate 1]
}
set waiting [dict keys $gate_kind]
while {[llength $waiting] > 0} {
  set progress 0
  set still {}
  foreach output $waiting {
    set points [concat [dict get $fixed_loads $output] [dict get $fixed_sources $output]]
    set ready 1
    foreach load [dict get $load_gates $output] {
      if {![dict exists $placed $load]} {
        set ready 0
        break
      }
      lappend points [centre [lindex [dict get $placed $load] 0]]
    }
    if {!$ready} {
      lappend still $output
      continue
    }
    if {[llength [dict get $fixed_loads $output]] + [llength [dict get $load_gates $output]] == 0} {
      fail "gate $output drives nothing"
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set kind [dict get $gate_kind $output]
    set best [take_spare [dict get $kind_roles $kind] $x $y]
    if {$best eq {}} {
      fail "no free spare $kind left for $output"
    }
    lassign $best distance inst cluster role
    dict set placed $output [list $inst $cluster $role $distance [list $x $y]]
    lappend taken [list $output $kind [$inst getName] $cluster $distance]
    set progress 1
  }
  if {!$progress} {
    fail "gates that drive one another in a loop: [join $still {, }]"
  }
  set waiting $still
}

# Change list: new nets first, then each spare's pins, then the cut pins
proc net_of {signal cluster} {
  if {$signal eq "high" || $signal eq "low"} {
    return [spare_tie_net $cluster $signal]
  }
  lassign [dict get $::signals $signal] type name
  if {$type eq "net"} {
    return $name
  }
  return "${::prefix}_$name"
}

set lines {}
foreach gate $gates {
  lappend lines "net ${prefix}_[lindex $gate 0]"
}
foreach gate $gates {
  lassign $gate output kind inputs
  lassign [dict get $placed $output] inst cluster
  foreach pin [dict get $kind_pins $kind] input $inputs {
    set net [net_of $input $cluster]
    if {[[$inst findITerm $pin] getNet] eq "NULL" || [[[$inst findITerm $pin] getNet] getName] ne $net} {
      lappend lines "[$inst getName]/$pin $net"
    }
  }
  lappend lines "[$inst getName]/Y [net_of $output $cluster]"
}
foreach entry $spare_registers {
  lassign $entry output input
  lassign [dict get $placed $output] inst cluster
  lappend lines "[$inst getName]/D [net_of $input $cluster]"
}
foreach cut $cuts {
  lassign $cut inst pin new
  lappend lines "[$inst getName]/$pin [net_of $new 0]"
}

set channel [open $::env(METAL_LOGIC_REGISTERS).new w]
puts $channel "# Generated by metal/spare_logic.tcl from $logic_file: each spare register and the RTL register it holds"
foreach entry $spare_registers {
  lassign $entry output input pattern rtl_name
  puts $channel "[[lindex [dict get $placed $output] 0] getName] $rtl_name"
}
close $channel
file rename -force $::env(METAL_LOGIC_REGISTERS).new $::env(METAL_LOGIC_REGISTERS)

set channel [open $change_file.new w]
puts $channel "# Generated by metal/spare_logic.tcl from $logic_file on $start_db"
foreach line $lines {
  puts $channel $line
}
close $channel
file rename -force $change_file.new $change_file

# Report
puts "Spare logic: [llength $taken] spares for [llength $gates] gates and [llength $spare_registers] registers, [llength $cuts] pins cut"
puts [format "  %-20s %-9s %-28s %8s" signal kind spare "from target (um)"]
foreach entry $taken {
  lassign $entry output kind name cluster distance
  puts [format "  %-20s %-9s %-28s %8s" $output $kind $name [microns $distance]]
}
set by_kind [dict create]
set by_cluster [dict create]
foreach entry $taken {
  dict incr by_kind [lindex $entry 1]
  dict incr by_cluster [format %02d [lindex $entry 3]]
}
puts "Spare logic: by kind: [join [lmap {kind count} $by_kind {list $kind $count}] {, }]"
puts "Spare logic: by cluster: [join [lmap cluster [lsort [dict keys $by_cluster]] {list spare_$cluster [dict get $by_cluster $cluster]}] {, }]"
puts "Spare logic: change list written to $change_file"

# The netlist that the change gives before routing, for an early equivalence check
lassign [checked_pin_moves $change_file] moves new_nets
refuse_change $change_file [net_faults [apply_pin_moves $moves $new_nets]]
write_verilog -remove_cells {TAPCELL_* FILLER*} $build_dir/0_change.v
puts "Spare logic: netlist with the change applied, unrouted, in $build_dir/0_change.v"
