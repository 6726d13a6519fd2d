# A metal layout where the first spare input that the change list moves is back on its cluster's tie net

source flow/spare_cells.tcl
source metal/pin_moves.tcl
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set levels [dict create]
foreach {role master level} $spare_cells {
  dict set levels $role $level
}

set found {}
foreach move [lindex [parse_pin_moves $::env(SPARE_CHANGE)] 0] {
  lassign $move instance pin net
  if {![regexp {^spare_([0-9]+)_(.+)$} $instance -> number role] || ![dict exists $levels $role]} {
    continue
  }
  set level [dict get $levels $role]
  set inst [$block findInst $instance]
  if {$level eq "-" || $inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    continue
  }
  set tie [spare_tie_net [scan $number %d] $level]
  if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "INPUT" && $net ne $tie} {
    set found [list $inst $pin $tie]
    break
  }
}
if {$found eq {}} {
  error "spare_used_input_tied: no spare input moved off its tie net in $::env(SPARE_CHANGE)"
}

# odb refuses to reconnect a pin of a dont_touch instance, so the mark is lifted for the move and set again.
lassign $found inst pin tie
$inst setDoNotTouch 0
set iterm [$inst findITerm $pin]
set was [[$iterm getNet] getName]
$iterm disconnect
$iterm connect [$block findNet $tie]
$inst setDoNotTouch 1
puts "spare_used_input_tied: [$inst getName]/$pin from $was to $tie"
write_db $::env(CASE_DB)
