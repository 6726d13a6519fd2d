include = ["signoff/osuna_pme.limits.toml", "signoff/osuna_pme.common.toml"]

# Revision E, a new base-layer build with revision D's function and the round order: the patched RTL and
# testbench (eco/sources.mk), and their synthesis with the cells that the kit update bans barred (revb/revb.mk).
design = "eco/order.json"

# CI judges the placed stage's DEF with -D stage=4_place
[vars]
layout = "osuna_pme_e"
stage = "7_final"

[files]
synth = "build/osuna_pme_e/1_synth.v"
def = "build/$layout/$stage.def"
gds = "build/$layout/$stage.gds"

# The kit update's raised capacitance on M1 to M7, as for revision B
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
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the expander top keeps the abstract of release 2.1, whose base layers are revision B's: the same ports, pin places and order, and outline"

# Revision E's own targets, those of revision B, whose flow it runs
# Setup: fresh layouts timed with the raised capacitance read +32.1 to +48.3 ps, and the router's timer read
# release 1.3's worst path 12.6 ps below sign-off, so +30 ps is the bound that a clean build meets.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

# Hold: repair pads to 7 ps on extracted wires, and sign-off reads the ports up to 0.7 ps apart.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

# Power: 0.5% above release 1.1's ECO layout (91.93 mW), the bound that release 1.2 set.
[[goal]]
figure = "power_mw"
max = 92.39

# Clock network: release 1.1's ECO layout (4.92 mW) plus the clock pins of the 124 spare registers, at
# 0.366 uW each as release 1.2's 100 were measured.
[[goal]]
figure = "clock_power_mw"
max = 4.966
