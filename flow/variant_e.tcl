# ============================================================================
# variant_e.tcl : settings of revision E
# ============================================================================
# Revision E is laid out on revision D's flow, so it reads revision D's
# libraries and settings.

source [file join $::flow_dir variant_d.tcl]

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# The timing repair after the tree took the buffer behind s_axi_arvalid
# away, which sign-off's port check fails. Each repair of the tree, routing
# and fix stages restores such buffers.
source [file join $::flow_dir port_buffers.tcl]

proc after_repairs {} {
    restore_port_buffers
}

rename repair_hold d_repair_hold
proc repair_hold {stage} {
    if {$stage in {cts route}} {
        restore_port_buffers
    }
    d_repair_hold $stage
}
