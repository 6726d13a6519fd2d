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

# A revision may ask the tree stage for a window of lead of the SRAM group taps at the fast corner, in ps,
# and the reach in um within which a tap may find its net, where its make rules say why.
if {[info exists ::env(MACRO_FAST_LEAD)]} {
  lassign $::env(MACRO_FAST_LEAD) macro_fast_lead macro_fast_lead_max macro_fast_reach
}

# A revision may ask the stage on extracted wires to repair setup to a wider margin than 5 ps, where its make
# rules say why.
if {[info exists ::env(EXTRACTED_SETUP_MARGIN)]} {
  set extracted_setup_margin $::env(EXTRACTED_SETUP_MARGIN)
}
