# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set results $::env(RESULTS)
set start [clock seconds]

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Capacity held back from the global router, by layer. The SRAMs block M1
# to M4, which leaves M6 the only horizontal layer across the macro rows. It
# has no cell pins and its straps are blockages already, so it keeps no
# reserve. M2 and M4 keep less than the platform's 0.25: they are lightly
# used overall, and their crowding lies in the thin strips of rows above and
# below the macro rows, where east-west wires have no other way.
set layer_adjustments {
    M2 0.15
    M3 0.25
    M4 0.15
    M5 0.25
    M6 0.00
    M7 0.25
}

apply_variant

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $::env(INPUT)
define_scenes
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_constraints

set_dont_use $repair_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max \
    -clock $clock_layer_min-$routing_layer_max

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch is blocked on every metal layer while the layout is routed and
# repaired, so that no wire can enter it. The finish stage takes the
# blockages out again, since the notch belongs to the chip.
set die [$block getDieArea]
set notch_inset [expr {round($notch_margin * [$block getDbUnitsPerMicron])}]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2 - $notch_inset}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2 - $notch_inset}]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -guide_file $results/mcif.guide \
    -congestion_report_file $results/congestion.rpt \
    {*}[tool_options global_route]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
set clock_sinks [lock_clock_sinks]

repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold route
detailed_placement

unlock_cells $clock_sinks
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
set global_slacks [scene_slacks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    {*}[tool_options detailed_route]

set antenna_violations [check_antennas -report_file $results/antenna.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results/mcif.odb
write_def $results/mcif.def

extract $results/mcif.spef

set rows {}
foreach scene $scenes {wns tns hold} $global_slacks {
    lappend rows "global route $scene (ps)" [format "%.1f %.1f %.1f" $wns $tns $hold]
}
lappend rows \
    "edges over capacity, first route"   [count_entries $results/congestion.rpt] \
    "edges over capacity, after repair"  [count_entries $results/congestion_repair.rpt] \
    "router DRC markers"                 [count_entries $results/route_drc.rpt] \
    "antenna violations"                 $antenna_violations \
    "pins over a limit"                  [limit_violations $results/route_limits.rpt] \
    "run time (s)"                       [expr {[clock seconds] - $start}]
write_report $results/route.rpt $rows
