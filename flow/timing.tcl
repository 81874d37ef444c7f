# ============================================================================
# timing.tcl : slow-corner timing of one mode
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set mode    $::env(MODE)

set_thread_count $layout_threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max \
    -clock $clock_layer_min-$routing_layer_max

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 > $results/timing_$mode.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $results/timing_$mode.electrical

# Slacks come in seconds and are reported in the constraints' unit (ps)
set worst      [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total      [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violations [sta::endpoint_violation_count max]

set report [open $results/timing_$mode.rpt w]
puts $report [format "%-26s %.1f" "$mode setup WNS (ps)" $worst]
puts $report [format "%-26s %.1f" "$mode setup TNS (ps)" $total]
puts $report [format "%-26s %d"   "$mode setup violations" $violations]
close $report
