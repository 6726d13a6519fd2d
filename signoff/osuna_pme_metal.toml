include = ["signoff/osuna_pme.limits.toml", "signoff/osuna_pme.common.toml"]

# A metal-only change on the spares of the ECO layout
[vars]
layout = "osuna_pme_metal"
stage = "2_final"

[files]
synth = "build/osuna_pme/1_synth.v"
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
# The rehearsed change touches four nets (the buffer's input and output, the inverters' new net and the
# cluster's tie net), and the router moves a few neighbours to make way for them. Twenty nets cover that
# change with room for the neighbours, and a larger fix states its own bound here.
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
max = 20
