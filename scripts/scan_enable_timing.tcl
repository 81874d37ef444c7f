# ============================================================================
# scan_enable_timing.tcl : scan_en arrival at the pins it reaches
# ============================================================================
# INPUT, SPEF, SDC (the shift constraints), CORNER (slow, typical or fast)
# and REPORT come from the environment. One corner is loaded a session.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant
set corner $::env(CORNER)

switch $corner {
    slow    { set corner_libs $slow_libs }
    typical { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "scan enable timing: unknown corner $corner" }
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
# Slack against the budget
# ----------------------------------------------------------------------------

# Worst setup and hold slack of the port with the constraints as written
set port [get_ports scan_en]
set setup_slack [get_property $port slack_max]
set hold_slack  [get_property $port slack_min]

# ----------------------------------------------------------------------------
# Arrival from the port
# ----------------------------------------------------------------------------

# With the input delay at 0 on the ideal clock edge, each endpoint's arrival
# is the delay from the port through the enable tree alone.
set_input_delay 0 -clock clk_pix $port
set_input_delay 0 -clock clk_reg -add_delay $port

proc endpoint_arrivals {delay} {
    with_output_to_variable text {
        report_checks -from [get_ports scan_en] -path_delay $delay \
            -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2
    }
    set arrivals {}
    foreach line [split $text \n] {
        # Endpoint (cell) required arrival slack (MET)
        if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
            continue
        }
        if {![dict exists $arrivals $pin]} {
            dict set arrivals $pin $arrival
        } elseif {$delay eq "max"} {
            dict set arrivals $pin [expr {max([dict get $arrivals $pin], $arrival)}]
        } else {
            dict set arrivals $pin [expr {min([dict get $arrivals $pin], $arrival)}]
        }
    }
    return $arrivals
}

# Scan flop enables, clock gate test enables, SRAM pins and the rest
proc pin_class {name} {
    set pin [get_pins $name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match SDF* $master] && $pin_name eq "SE"} {
        return scan_flop_se
    }
    if {[string match ICG* $master]} {
        return clock_gate_se
    }
    if {[string match fakeram* $master]} {
        return sram_pin
    }
    return other
}

set latest   [endpoint_arrivals max]
set earliest [endpoint_arrivals min]
if {[dict size $latest] == 0 || [dict size $earliest] == 0} {
    error "scan enable timing: no endpoint of scan_en was read from the path report"
}

set classes {}
dict for {pin arrival} $latest {
    set class [pin_class $pin]
    dict incr count $class
    if {![dict exists $classes $class] || $arrival > [lindex [dict get $classes $class] 0]} {
        dict set classes $class [list $arrival $pin]
    }
}
set early_classes {}
dict for {pin arrival} $earliest {
    set class [pin_class $pin]
    if {![dict exists $early_classes $class] || $arrival < [lindex [dict get $early_classes $class] 0]} {
        dict set early_classes $class [list $arrival $pin]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "# scan_en in scan shift, $corner corner, arrival in ps from the port"
puts $report [format "slack\tsetup\t%.1f\thold\t%.1f" $setup_slack $hold_slack]
puts $report "class\tpins\tlatest_ps\tlatest_pin\tearliest_ps\tearliest_pin"
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] late late_pin
    lassign [dict get $early_classes $class] early early_pin
    puts $report [format "%s\t%d\t%.1f\t%s\t%.1f\t%s" $class [dict get $count $class] $late $late_pin $early $early_pin]
}
close $report
puts "scan enable timing: [dict size $latest] endpoints, $corner"
