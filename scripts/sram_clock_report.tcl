# ============================================================================
# sram_clock_report.tcl : clock arrival at each SRAM against its registers
# ============================================================================
# INPUT, SPEF, SDC, CORNER (slow or fast) and REPORT come from the
# environment, one corner a session.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant
set corner $::env(CORNER)

switch $corner {
    slow    { set corner_libs $slow_libs }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "sram clock report: unknown corner $corner" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at the SRAM's clock pin, and the mean late
# arrival at the registers that start its input paths. A positive lead
# clocks the SRAM first, which eases hold at its inputs.
# With EARLIEST=1 the arrival at the earliest register of the write data and
# address is added, with the SRAM's lead over it, since hold at an input is
# set by its earliest launch and not by the mean. Both are late arrivals, as
# in the lead over the mean and in the clock step's estimates.
set earliest [expr {[info exists ::env(EARLIEST)] && $::env(EARLIEST) eq "1"}]
set mean [mean_clock_arrival clk_pix]
set report [open $::env(REPORT) w]
if {$earliest} {
    puts $report [format "%-40s %10s %12s %10s %10s %10s %10s" "SRAM ($corner)" "clock" "registers" "lead" \
        "mean lead" "earliest" "early lead"]
} else {
    puts $report [format "%-40s %10s %12s %10s %10s" "SRAM ($corner)" "clock" "registers" "lead" "mean lead"]
}
set count 0
set srams {}
foreach cell [get_cells -hierarchical *u_ram.u_ram] {
    lappend srams [list [get_full_name $cell] $cell]
}
foreach entry [lsort -index 0 $srams] {
    lassign $entry inst cell
    set clock [get_property [get_pins -of_objects $cell -filter "name == clk"] arrival_max_rise]
    set starts {}
    foreach path [find_timing_paths -path_delay min -through [get_pins -of_objects $cell -filter "name =~ wd_in*"] \
                      -group_path_count 64 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
        lappend starts [get_property $pin arrival_max_rise]
    }
    if {![llength $starts]} {
        error "sram clock report: no register starts a path into $inst"
    }
    set registers [expr {[tcl::mathop::+ {*}$starts] / [llength $starts]}]
    if {!$earliest} {
        puts $report [format "%-40s %10.1f %12.1f %10.1f %10.1f" $inst $clock $registers \
            [expr {$registers - $clock}] [expr {$mean - $clock}]]
        incr count
        continue
    }

    set first ""
    foreach path [find_timing_paths -path_delay min \
                      -through [get_pins -of_objects $cell -filter "name =~ wd_in* || name =~ addr_in*"] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
        set arrival [get_property $pin arrival_max_rise]
        if {$first eq "" || $arrival < $first} {
            set first $arrival
        }
    }
    puts $report [format "%-40s %10.1f %12.1f %10.1f %10.1f %10.1f %10.1f" $inst $clock $registers \
        [expr {$registers - $clock}] [expr {$mean - $clock}] $first [expr {$first - $clock}]]
    incr count
}
close $report
if {$count != 14} {
    error "sram clock report: $count SRAMs, 14 expected"
}
puts [read [open $::env(REPORT)]]
