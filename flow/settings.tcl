# Wire values, layers and cells that repair may not use
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells barred from repair
# Drives under x1 (xp) are weak for their size, and synthesis bars them too. NAND2x1p5 and NOR2x1p5 add
# little between x1 and x2, and the Liberty of NAND2x1p5 allows it half the load of NAND2x1. Scan flops
# are placed by the swap alone, clock gates stay as synthesis and the RTL place them, and DFFHQx4 and
# DFFLQx4 have no scan twin with a Q pin. SLVT stays with synthesis, which keeps it under the
# specification's 25% share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}

# Full adders and majority cells stay as synthesis placed them, so that repair builds none that the kit
# update bans and the ECO replaces only synthesis's.
set_dont_use {FAx1_* MAJx*_ASAP7*}

# Hold cells
# The kit's hold buffers fall under the xp bar. Hold repair frees them around its own calls only,
# because setup repair takes HB1xp67 as a small buffer wherever it is free.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# repair_hold and repair_hold_extracted, which free the hold cells around the router's hold repair
if {![info exists ::env(LAYOUT_HOOKS)]} {
  error "settings: LAYOUT_HOOKS names no file of hold repair commands"
}
source $::env(LAYOUT_HOOKS)

# Hold repair on global routes, which a revision may leave to the stages on extracted wires, and the hold
# slack at the fast corner that detailed routing needs on global routes
set route_hold_repair 1
set route_hold_gate -5.0

# Extraction rules of the stages on routed wires, and the hold margin that they pad to at the fast corner
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set extracted_hold_margin 7

# A base-layer revision's own settings, last, so that they override the ones above
if {[info exists ::env(REVISION_SETTINGS)] && $::env(REVISION_SETTINGS) ne ""} {
  source $::env(REVISION_SETTINGS)
}

# Threads, fixed by the caller so that runs repeat exactly
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
