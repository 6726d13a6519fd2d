# Revision B: the kit update taken natively

# Wire values and extraction rules with the raised M1 to M7 capacitance
source $::env(KIT_UPDATE_DIR)/layer_rc.tcl
set extraction_rules $::env(KIT_UPDATE_DIR)/rcx_patterns.rules

# Cells that the kit update bans, barred from every step. Full adders and majority cells are among them, so
# the bar on them above no longer keeps repair from swapping the Vt of cells that synthesis placed.
source $::env(KIT_UPDATE_DIR)/banned_cells.tcl

# Hold on the input ports is padded on extracted wires alone. Global routes misjudge those paths at the fast
# corner, and padding there left the feedthrough inputs 25 ps over their need on average, with 1,686 hold
# cells on the input ports.
set route_hold_repair 0
set route_hold_gate -40.0

# A revision may route in detail further from hold on global routes, where its make rules say why.
if {[info exists ::env(ROUTE_HOLD_GATE)]} {
  set route_hold_gate $::env(ROUTE_HOLD_GATE)
}

# A revision may keep cells out of the top rows of the bitmap channels (place stage), where its make rules say
# why.
if {[info exists ::env(CHANNEL_TOP_KEEPOUT)]} {
  set channel_top_keepout $::env(CHANNEL_TOP_KEEPOUT)
}
