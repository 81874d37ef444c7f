# ============================================================================
# mcif_eco.limits.toml : port budgets of revision B
# ============================================================================

# Video in and video out take half of the period outside the block once the
# display output neighbour has moved south. Included ahead of the locked
# limits, so that these entries bind the vi_* and vo_* ports.
[[timing.port]]
name      = "vi_*"
modes     = ["func"]
input_ns  = [0.0, 0.421]

[[timing.port]]
name      = "vo_*"
modes     = ["func"]
output_ns = [0.0, 0.421]
