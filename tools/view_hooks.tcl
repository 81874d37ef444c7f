# ============================================================================
# view_hooks.tcl : laypnr settings of the timing view sessions
# ============================================================================

# laypnr adds a delay where inputs of one gate carry the same signal and
# switch together (15.6 ps on an AO221x2 of the AXI write path of revision
# A), which sign-off's timer does not. The models follow sign-off.
proc view_timer_settings {} {
    set_joint_inputs 0
}
