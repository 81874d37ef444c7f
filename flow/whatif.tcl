# ============================================================================
# whatif.tcl : port timing of a finished layout under other budgets
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)

set_thread_count $layout_threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Video ports
# ----------------------------------------------------------------------------

set report [open $results/whatif.rpt w]
foreach {label from to} [list \
    "video in"  [get_ports {vi_valid vi_sof vi_eol vi_data*}] [all_registers -data_pins] \
    "video out" [all_registers -clock_pins] [get_ports {vo_valid vo_sof vo_eol vo_data*}] \
    "vector in" [get_ports {mv_valid mv_data*}] [all_registers -data_pins] \
    "vector out" [all_registers -clock_pins] [get_ports mv_ready]] {
    set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    set slack [get_property [lindex $path 0] slack]
    puts $report [format "%-12s worst setup slack (ps) %8.1f" $label $slack]
}
close $report

report_checks -from [get_ports {vi_valid vi_sof vi_eol vi_data*}] -path_delay max \
    -digits 1 > $results/whatif_video_in.paths
report_checks -to [get_ports {vo_valid vo_sof vo_eol vo_data*}] -path_delay max \
    -digits 1 > $results/whatif_video_out.paths
