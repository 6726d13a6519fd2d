include = ["signoff/osuna_pme.limits.toml", "signoff/osuna_pme.common.toml"]
design = "design.json"

# CI judges the placed stage's DEF with -D stage=4_place
[vars]
stage = "6_final"

[files]
synth = "build/osuna_pme/1_synth.v"
def = "build/osuna_pme/$stage.def"
gds = "build/osuna_pme/$stage.gds"
