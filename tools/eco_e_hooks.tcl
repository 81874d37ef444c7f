# ============================================================================
# eco_e_hooks.tcl : laypnr options of the revision E change
# ============================================================================
# The router keeps the changed nets to the given layers. Pin access may
# still step below them.

proc restrict_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

proc tool_options {command} {
    return {}
}

# Opens, dead ends and rings of the routed layout
proc wiring_faults {} {
    return [check_wiring]
}
