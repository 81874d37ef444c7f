# ============================================================================
# backend_hooks.tcl : laypnr options of the back-end stages
# ============================================================================
# The back-end stages append what tool_options returns to the command it
# names. The values come from the stages' own settings.

proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            # Without a bound the tree builder spends skew on timing.
            return [list -max_skew $::clock_skew_limit]
        }
        default {
            return {}
        }
    }
}
