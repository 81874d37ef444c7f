# ============================================================================
# stage_paths.tcl : worst setup path to each endpoint, slow corner
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant

set_thread_count $layout_threads

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT)

# Placement and tree stages take estimated wires, a finished layout its own
# parasitics with the tree propagated
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
    set ::clock_tree_built $propagated
    read_sdc $::env(SDC)
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $routing_layer_min-$routing_layer_max \
        -clock $clock_layer_min-$routing_layer_max
    if {$propagated} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {input_pin fanout cap} -digits 1 > $::env(REPORT)

# SRAM reads
# The worst endpoints above leave out the reads, whose paths start at the
# macros' clock pins, so SRAM_REPORT takes the worst path from each macro to
# each endpoint it reaches.
if {[info exists ::env(SRAM_REPORT)] && $::env(SRAM_REPORT) ne ""} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [sta::find_pin "[$inst getName]/clk"]
        }
    }
    if {[llength $srams] != 14} {
        error "stage paths: [llength $srams] SRAMs, 14 expected"
    }
    report_checks -path_delay max -from $srams -group_path_count $::env(COUNT) -endpoint_path_count 1 \
        -unique_paths_to_endpoint -fields {input_pin fanout cap} -digits 1 > $::env(SRAM_REPORT)
}
