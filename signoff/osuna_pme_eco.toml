include = ["signoff/osuna_pme.limits.toml", "signoff/osuna_pme.common.toml"]

# The ECO's own layout. The frozen layout with the raised extraction, before any edit, is judged with
# -D layout=osuna_pme -D stage=6_final.
[vars]
layout = "osuna_pme_eco"
stage = "5_final"

[files]
synth = "build/osuna_pme/1_synth.v"
def = "build/$layout/$stage.def"
gds = "build/$layout/$stage.gds"

# The kit update raises M1 to M7 capacitance in the extraction rules that make kit-update writes from the
# installed kit. Liberty stays the kit's, as sign-off reads it, and the banned cells are counted by the
# project's own check on the ECO netlist.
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
start = "build/osuna_pme/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the kit update is taken on the frozen layout, with macros, pins, outline and both feedthrough stages where they are"
