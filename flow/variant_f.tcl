# ============================================================================
# variant_f.tcl : settings and steps of revision F
# ============================================================================
# Sourced by each stage after its own settings, with FLOW_VARIANT=f. Revision
# F starts from revision D's flow: its libraries, spare islands, SRAM clock
# feeds, chain restitching, hold repair and fill.

source [file join $::flow_dir variant_d.tcl]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Revision D's tree steps, then the late port registers moved up the tree
proc f_port_leaves {} {
    source $::flow_dir/port_leaves.tcl
    port_leaves {vi_* mv_* vo_*}
}

proc stage_step {name} {
    switch $name {
        scan { d_spares }
        tree {
            d_sram_clocks
            d_restitch
            f_port_leaves
        }
    }
}
