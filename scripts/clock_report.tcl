# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock
# ============================================================================
# INPUT, SPEF, SDC, CORNER (slow or fast) and REPORT come from the
# environment. One corner is loaded a session, so that no latency mixes two.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant
set corner $::env(CORNER)

switch $corner {
    slow    { set corner_libs $slow_libs }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "clock report: unknown corner $corner" }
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
# Latency of each clock pin
# ----------------------------------------------------------------------------

# A pin's latency is taken midway between its early and late arrival of the
# rising edge, as the constraints' port budgets take it. The early and late
# arrivals carry the 5 % derates, which the spread between them shows.
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc summary {pins} {
    set values {}
    set early {}
    set late {}
    foreach pin $pins {
        lappend values [latency $pin]
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $count $low $mean $high [expr {$high - $low}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set report [open $::env(REPORT) w]
puts $report "Clock latency at the $corner corner (ps)"
puts $report [format "%-10s %-9s %6s %8s %8s %8s %8s %8s %8s" \
    clock sinks count min mean max spread early late]

set sram_pins [get_pins -filter "name == clk" -of_objects \
    [get_cells -filter "ref_name == $sram_line || ref_name == $sram_vector"]]

# The registers on the port paths of the ports in PORTS, where given, are
# clocked apart on purpose and shown in a row of their own
set port_pins {}
if {[info exists ::env(PORTS)] && $::env(PORTS) ne ""} {
    source $flow_dir/port_leaves.tcl
    foreach name [port_registers $::env(PORTS)] {
        lappend port_pins [get_pins $name/CLK]
    }
}

# The SRAMs count as registers to the timer, so they are taken out of the
# flops' row and shown in their own
foreach clock {clk_pix clk_reg} {
    set flops {}
    set ports {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$pin in $port_pins} {
            lappend ports $pin
        } elseif {$pin ni $sram_pins} {
            lappend flops $pin
        }
    }
    puts $report [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $clock flops {*}[summary $flops]]
    if {[llength $ports]} {
        puts $report [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $clock ports {*}[summary $ports]]
    }

    set macros {}
    foreach pin $sram_pins {
        if {$clock in [get_full_name [get_property $pin clocks]]} {
            lappend macros $pin
        }
    }
    if {[llength $macros]} {
        puts $report [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $clock SRAMs {*}[summary $macros]]
    }
}

# Skew between registers that a path joins, with uncertainty and CRPR, as
# the timer reports it
puts $report ""
puts $report "Skew between connected registers"
close $report
report_clock_skew -setup >> $::env(REPORT)
report_clock_skew -hold >> $::env(REPORT)
