# ============================================================================
# variant_f.tcl : settings and steps of revision F
# ============================================================================
# Sourced by each stage after its own settings, with FLOW_VARIANT=f. Revision
# F starts from revision D's flow: its libraries, spare islands, SRAM clock
# feeds, chain restitching, hold repair and fill.

source [file join $::flow_dir variant_d.tcl]
