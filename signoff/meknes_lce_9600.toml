# ============================================================================
# meknes_lce_9600.toml : sign-off configuration of the 9600 speed grade
# ============================================================================
include = ["signoff/meknes_lce_9600.limits.toml", "signoff/lane.toml"]
design  = "eco/design.json"
patience = 3

[vars]
build  = "build"
layout = "9600"

# The grade is a new layout of release 1.1's function.
[files]
synth = "$build/$layout/synth/meknes_lce.v"
def   = "$build/$layout/flow/6_final.def"
gds   = "$build/$layout/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The grade's SDC sets the core period before each mode's own SDC is read.
[[mode]]
name = "func"
sdc  = ["constraints/grade_9600.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_9600.sdc", "constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grade_9600.sdc", "constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Capture port budgets
# ----------------------------------------------------------------------------
# As in release 1.2, scan data pins get half a period of their chain's
# clock outside in capture; the limits hold the functional ports.
[[timing.port]]
name      = "scan_in*"
modes     = ["capture"]
input_pct = [0, 50]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
modes      = ["capture"]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bench runs its core clock at the released period unless told, and
# power must be taken at the grade's.
[power]
workload = "+test=workload +seed=3 +period_ns=0.8333"

# ----------------------------------------------------------------------------
# Release 1.2 database
# ----------------------------------------------------------------------------
# The chip places either grade in one site from one LEF abstract, so the
# outline, pins and power straps are release 1.2's, read from the footprint
# that flow/footprint.py keeps of its routed DEF.
[frozen]
start  = "signoff/footprint_1.2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a new layout of release 1.1's function in release 1.2's site, pins and power grid"
