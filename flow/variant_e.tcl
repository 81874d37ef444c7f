# ============================================================================
# variant_e.tcl : settings of revision E
# ============================================================================
# Revision E is revision D's layout with a metal-only change, so it reads
# revision D's libraries and settings.

source [file join $::flow_dir variant_d.tcl]
