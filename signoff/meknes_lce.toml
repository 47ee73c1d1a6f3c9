# ============================================================================
# meknes_lce.toml : sign-off configuration of release 1.0
# ============================================================================
include = ["signoff/meknes_lce.limits.toml", "signoff/lane.toml", "signoff/modes.toml"]
design  = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/meknes_lce.v"
def   = "$build/flow/6_final.def"
gds   = "$build/flow/6_final.gds"
