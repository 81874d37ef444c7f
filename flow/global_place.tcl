# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
set results $::env(RESULTS)
apply_variant
set start [clock seconds]

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max \
    -clock $clock_layer_min-$routing_layer_max

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch $results/mcif.scan_chains.tsv
stage_step scan
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The global placer leaves a few cells in the notch. They are legalized here,
# so that the early checks and the floorplan check read a legal placement.
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

set report [open $results/global_place.rpt w]
puts $report [format "%-26s %.1f" "func setup WNS (ps)" $worst]
puts $report [format "%-26s %d"   "run time (s)" [expr {[clock seconds] - $start}]]
close $report

write_db      $results/mcif_global.odb
write_def     $results/mcif_global.def
write_verilog $results/mcif_global.v
