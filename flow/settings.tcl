# Wire values, layers and cells that repair may not use
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's list, the scan flops that only the swap places, and the two Q-output flops that have no scan twin.
# SLVT stays with synthesis, which keeps it under the specification's 25% share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}

# Hold cells
# The kit's hold buffers are freed only while hold is repaired, so that setup and slew repair keep to
# buffers that are sized by drive.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}

# Threads, fixed by the caller so that runs repeat exactly
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
