# ============================================================================
# views_model.tcl : router timing setting for writing the timing models
# ============================================================================
# The router's timer by default times the inputs of a gate that carry one
# signal as switching together, which moved single gates by up to 4.8 ps
# (OA332x1 with A1, B1 and C1 tied). Sign-off's timer times each input arc
# alone, and the hand-off models must hold the arcs that it reads.

set_joint_inputs 0
