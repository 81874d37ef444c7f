# ============================================================================
# place.tcl : electrical repair and legal placement
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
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
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The AXI valid and ready inputs meet handshake gates before their registers,
# and sign-off wants a cell at every switching port, so every input gets a
# buffer beside its pin.
buffer_ports -inputs

# The functional constraints hold scan_en at 0, and repair leaves a constant
# net unbuffered. The case is lifted here so that scan_en gets a buffer tree.
unset_case_analysis [get_ports $scan_enable]
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_cell]

set cells 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {$master eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [[odb::dbDoubleProperty_find $block core_area] getValue]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set lines {}
foreach {label value} [list \
    "placed instances"        [expr {$cells + $macros}] \
    "standard cells"          $cells \
    "macros"                  $macros \
    "cell area (um2)"         [format %.1f $cell_area] \
    "tap area (um2)"          [format %.1f $tap_area] \
    "macro area (um2)"        [format %.1f $macro_area] \
    "core area (um2)"         [format %.1f $core_area] \
    "utilization (%)"         [format %.1f $utilization] \
    "run time (s)"            [expr {[clock seconds] - $start}]] {
    lappend lines [format "%-26s %s" $label $value]
}
set report [open $results/place.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db  $results/mcif.odb
write_def $results/mcif.def
write_verilog $results/mcif.v
