# ============================================================================
# meknes_lce_r15.toml : sign-off configuration of release 1.5
# ============================================================================
include = ["signoff/meknes_lce.limits.toml", "signoff/lane.toml", "signoff/modes.toml",
           "signoff/capture.toml"]
design  = "eco/design_r15.json"
patience = 3

[vars]
build  = "build"
layout = "r15"

# Release 1.5 is a new layout of the mended sources at the released period.
[files]
synth = "$build/$layout/synth/meknes_lce.v"
def   = "$build/$layout/flow/6_final.def"
gds   = "$build/$layout/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.2 footprint
# ----------------------------------------------------------------------------
# The chip keeps one site, pin map and power grid for the lane, so the
# outline, pins and M8 and M9 straps are release 1.2's, read from the
# footprint that flow/footprint.py keeps of its routed DEF.
[frozen]
start  = "signoff/footprint_1.2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a new layout of the mended function in release 1.2's site, pins and power grid"

# ----------------------------------------------------------------------------
# Crossings of the mended ring node
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_core_ready_sync.stage2"]
reason = "the core's ready flag, synchronized into ring_clk, returns to core_clk through a two-flop synchronizer"
