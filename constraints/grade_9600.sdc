# ============================================================================
# grade_9600.sdc : core clock of the 9600 speed grade
# ============================================================================
# Read before each mode's SDC. The port budgets outside do not change with
# the grade, because the neighbours' wires and clock to output stay the same.

# 1.2 GHz, the LPDDR5X-9600 data rate over eight
set core_period 833.3
