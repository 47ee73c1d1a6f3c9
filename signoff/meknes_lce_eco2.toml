# ============================================================================
# meknes_lce_eco2.toml : sign-off configuration of release 1.2
# ============================================================================
include = ["signoff/meknes_lce.limits.toml", "signoff/lane.toml", "signoff/modes.toml",
           "signoff/capture.toml"]
design  = "eco/design.json"
patience = 3

[vars]
build  = "build"
layout = "eco2"

# Release 1.2 changes no function, so it keeps release 1.1's synthesis.
[files]
synth = "$build/eco1/synth/meknes_lce.v"
def   = "$build/$layout/flow/6_final.def"
gds   = "$build/$layout/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.1 database
# ----------------------------------------------------------------------------
[frozen]
start  = "$build/eco1/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9"]
except = ["hold*"]
reason = "hold buffers that no mode needs are removed, and hold-resized buffers sized back; sizes change in place"

# ----------------------------------------------------------------------------
# Size of the recovery
# ----------------------------------------------------------------------------
# Bounds from the estimate written before the first complete run (run 029).
[[goal]]
figure = "cells_removed"
min = 18000

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_resized"
max = 1400

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 27000

[[goal]]
figure = "cell_area_um2"
max = 15736

[[goal]]
figure = "power_mw"
max = 130.0
