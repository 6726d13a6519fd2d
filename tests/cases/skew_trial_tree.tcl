# Trial clock tree for the port skew report, as TRIAL_DIR/trial_cts.odb, and a copy with one register clocked late

source flow/corners.tcl
read_db $::env(STAGE_DB)
source flow/settings.tcl
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
detailed_placement
write_db $::env(TRIAL_DIR)/trial_cts.odb

# Late register
# Four buffers go between the register that launches snoop0_ready and its leaf of the tree.
set register [$block findInst [get_full_name [get_cells -of_objects [get_fanin -to [get_ports snoop0_ready] -startpoints_only]]]]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
detailed_placement
global_connect
puts "[$register getName] clocked through four more buffers"
write_db $::env(TRIAL_DIR)/trial_cts_late.odb
