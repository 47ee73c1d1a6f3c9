# ============================================================================
# meknes_lce_eco1.toml : sign-off configuration of release 1.1
# ============================================================================
include = ["signoff/meknes_lce.limits.toml", "signoff/lane.toml", "signoff/modes.toml"]
design  = "eco/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/meknes_lce.v"
def   = "$build/eco1/flow/6_final.def"
gds   = "$build/eco1/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.0 database
# ----------------------------------------------------------------------------
# The ECO adds cells and routes their nets again; everything else of the
# released layout stays as it was.
[frozen]
start  = "$build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_regfile.store_raw$_DFFE_PP_"]
reason = "the CODING flip-flop is a new sink of a core_clk leaf net"

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------
# Bounds from the estimate written before the first run (run 025).
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 340
