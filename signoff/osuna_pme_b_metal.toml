include = ["signoff/osuna_pme.limits.toml", "signoff/osuna_pme.common.toml"]

# The floor steps of release 2.1, a metal-only change on the spares of revision B. Its RTL and testbench are the
# settle floor's patched copies with the floor steps' patches on top (eco/floor_steps.mk), and its netlist for
# equiv is their synthesis with the cells that the kit update bans barred, as revision B's.
design = "eco/floor_steps.json"

[vars]
layout = "osuna_pme_b_metal"
stage = "2_final"

[files]
synth = "build/floor_steps/1_synth.v"
def = "build/$layout/$stage.def"
gds = "build/$layout/$stage.gds"

# Revision B takes the kit update natively, so the change is timed with its raised capacitance on M1 to M7.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

[frozen]
start = "build/osuna_pme_b/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only change reuses revision B's base masks as release 2.0 handed them to the expander top, so every cell, fill included, stays where it is with its size, and only wires change; ports, pins, outline and clock tree stay as handed over"

# The change moves pins onto spare cells that are in place, so no cell is added, removed, resized or moved.
# The floor steps touch 94 nets as the route step counts them: the nets that their gates drive and read, the
# nets of the pins that they move, and the tie nets of the clusters whose spares they take. The router moved
# one neighbour besides, and sign-off counted 95 nets rerouted on that layout. 120 covers the change with room
# for neighbours, as release 1.3's bound of 150 did for its 117.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# Setup: revision B's bound with the raised capacitance, which the change's paths must keep.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

# Hold: revision B's bound. A metal-only change can add no hold cell, so a net it reroutes must keep it as routed.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

# Power: revision B's 92.931 mW at TT (run 24) plus 0.05 mW for the change, on the same workload with the same
# floor in use, so that the bound measures the change and not a shorter wait.
[[goal]]
figure = "power_mw"
max = 92.981

# Clock network: revision B's 5.2987 mW (run 24) plus 0.01 mW, since the change leaves the clock tree as it is.
[[goal]]
figure = "clock_power_mw"
max = 5.3087
