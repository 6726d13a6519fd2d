include = ["signoff/osuna_pme.limits.toml", "signoff/osuna_pme.common.toml"]

# The settle floor of release 1.3, a metal-only change on the spares of the ECO layout. Its RTL and testbench
# are the copies that make patches (eco/settle_floor.mk), and its netlist for equiv is their synthesis by the
# flow's own script.
design = "eco/settle_floor.json"

[vars]
layout = "osuna_pme_metal"
stage = "2_final"

[files]
synth = "build/settle_floor/1_synth.v"
def = "build/$layout/$stage.def"
gds = "build/$layout/$stage.gds"

# The change is made on the ECO layout, so it is timed with the kit update's raised capacitance on M1 to M7.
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
start = "build/osuna_pme_eco/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only change reuses the ECO layout's base masks, so every cell, fill included, stays where it is with its size, and only wires change; ports, pins, outline and clock tree stay as handed to the expander top"

# The change moves pins onto spare cells that are in place, so no cell is added, removed, resized or moved.
# The settle floor touches 117 nets as the route step counts them (run 20): the nets that its gates drive and
# read, the old D nets of the pins that it cuts, and the tie nets of the clusters whose spares it takes. The
# router moves a few neighbours besides, and sign-off counted 124 nets rerouted on that layout. 150 covers the
# change with room for neighbours, and a larger change states its own bound here.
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
max = 150
