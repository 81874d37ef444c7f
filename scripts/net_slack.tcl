# ============================================================================
# net_slack.tcl : worst setup and hold slack through named nets
# ============================================================================
# INPUT, SPEF, SDC, MODE (func or shift), CORNER (slow, typical or fast),
# NETS (lines "net NAME", others skipped) and REPORT come from the
# environment. One corner is loaded a session.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant
set corner $::env(CORNER)
set mode $::env(MODE)

switch $corner {
    slow    { set corner_libs $slow_libs }
    typical { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "net slack: unknown corner $corner" }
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
# Nets
# ----------------------------------------------------------------------------

# The slack of a net is the worst over the paths through its driver. A net
# that only ties or no timed path crosses reads "-".
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "-"
    }
    return [format "%.1f" $value]
}

set report [open $::env(REPORT) w]
puts $report "# worst slack in ps through each net, $mode mode, $corner corner"
puts $report "net\tdriver\tsetup_ps\thold_ps"
set file [open $::env(NETS)]
set count 0
foreach line [split [read $file] \n] {
    lassign $line kind name
    if {$kind ne "net"} {
        continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "net slack: no net $name"
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        set ports [get_ports -quiet -of_objects $net]
        if {$ports eq ""} {
            error "net slack: net $name has no driver"
        }
        set driver [lindex $ports 0]
    }
    set setup [get_property $driver slack_max]
    set hold  [get_property $driver slack_min]
    puts $report [format "%s\t%s\t%s\t%s" $name [get_full_name $driver] [slack_text $setup] [slack_text $hold]]
    incr count
}
close $file
close $report
puts "net slack: $count nets, $mode $corner"
