# ============================================================================
# eco_c_hooks.tcl : laypnr options of the revision C ECO
# ============================================================================
# The ECO appends what tool_options returns to the command it names. Repairs
# on the routed layout may add cells and size new ones, but may not move a
# cell, touch the clock tree or pad ends that meet their margin.

proc tool_options {command} {
    switch $command {
        eco_repair_setup {
            return {-skip_cell_moves -skip_last_gasp -skip_gate_cloning -skip_placing_again -skip_remap}
        }
        eco_repair_hold {
            return {-skip_cell_moves -hold_missed_only}
        }
        default {
            return {}
        }
    }
}
