# ============================================================================
# backend_hooks.tcl : laypnr options of the back-end stages
# ============================================================================
# Sourced by the clock tree, routing and fix stages when HOOKS names it.
# Each stage calls tool_options with the name of the command it is about to
# run and appends what comes back. The values are the stage's own settings.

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
