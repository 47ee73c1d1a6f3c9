# ============================================================================
# modes.toml : functional and shift modes of the released grade
# ============================================================================
# A speed grade names its own modes, with its SDC in front of each.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
