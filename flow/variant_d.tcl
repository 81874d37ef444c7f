# ============================================================================
# variant_d.tcl : settings and steps of revision D
# ============================================================================
# Sourced by each stage after its own settings, with FLOW_VARIANT=d.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every RVT group is read, so that the recovery after routing can move cells
# with slack to RVT. Repair still keeps off RVT by the dont-use list.
foreach {group version} {SEQ 220123 SIMPLE 211120 AO 211120 OA 211120} {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    set lib $nldm/asap7sc7p5t_${group}_RVT_SS_nldm_${version}.${suffix}
    if {$lib ni $slow_libs} {
        lappend slow_libs $lib
    }
}
if {[info exists fast_libs]} {
    set fast_libs [string map {_SS_ _FF_} $slow_libs]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands of spare gates and flops go in after the scan chains are stitched
# and before the placement is legalized
proc d_spares {} {
    source $::flow_dir/spares.tcl
    spare_islands $::results/mcif.spares.tsv
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each SRAM's clock buffer moves to a feed that clocks the SRAM a little
# ahead of its registers
proc d_sram_clocks {} {
    source $::flow_dir/sram_clocks.tcl
    sram_clocks
}

# Chains are stitched again once the tree stands, so that each hop launches
# and captures on one leaf where it can
proc d_restitch {} {
    source $::flow_dir/scan_leaves.tcl
    scan_restitch $::results/mcif.scan_chains.tsv
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold is repaired once, on the routed layout after the move to RVT, whose
# slower cells meet most hold ends by themselves. The clock-tree and
# global-route stages, which time on estimated wires, leave it out. The
# repair uses the kit's delay cells, which give up to 1.7 times the delay of
# a buffer of the same width, and plain buffers are kept out of it.
set hold_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 3

proc repair_hold {stage} {
    if {$stage in {cts route}} {
        return
    }
    set buffers {}
    foreach lib_cell [get_lib_cells BUF*] {
        set name [get_name $lib_cell]
        set barred 0
        foreach pattern $::repair_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend buffers $name
        }
    }
    set buffers [lsort -unique $buffers]
    set_dont_use $buffers
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
    unset_dont_use $buffers

    # A delay cell left driving a long wire breaks the slew limit. Such cells
    # are sized up, and the few ends that this leaves short take a buffer.
    repair_limits -slew_margin $::slew_margin -cap_margin $::cap_margin
    repair_timing -hold -hold_margin $::hold_margin
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The fix stage routes thousands of nets again, and one of them ran 5 nm into
# the notch along its edge. The notch is blocked 0.2 um wider.
set notch_margin 0.2

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# RVT cells need fill of their own implant beside them
if {[info exists fill_cells]} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_R
    }
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

proc stage_step {name} {
    switch $name {
        scan { d_spares }
        tree {
            d_sram_clocks
            d_restitch
        }
    }
}
