# ============================================================================
# path_report.tcl : setup and hold slack of named paths
# ============================================================================
# INPUT, SPEF, SDC, CORNER (slow or fast), PATHS and REPORT come from the
# environment. One corner is loaded a session, as sign-off times them.

source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(CORNER)

switch $corner {
    slow    { set corner_libs $slow_libs }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "path report: unknown corner $corner" }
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
# Paths
# ----------------------------------------------------------------------------

# Each line of PATHS: a name, the registers the paths start from and those
# they end at, as instance patterns
set report [open $::env(REPORT) w]
puts $report [format "%-18s %-8s %-8s %-8s %10s %10s %7s" path corner launch capture "setup (ps)" "hold (ps)" paths]

set file [open $::env(PATHS)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign $line name from to
    set starts [get_cells -quiet $from]
    set ends   [get_cells -quiet $to]
    if {![llength $starts] || ![llength $ends]} {
        error "path report: $name matches no register ($from to $to)"
    }
    set slacks {}
    set clocks {}
    set count 0
    foreach delay {max min} {
        set found [find_timing_paths -from $starts -to $ends -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $found]} {
            error "path report: $name has no timed path"
        }
        set worst ""
        foreach path $found {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set clocks [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
            }
        }
        lappend slacks $worst
        set count [llength $found]
    }
    puts $report [format "%-18s %-8s %-8s %-8s %10.1f %10.1f %7d" $name $corner {*}$clocks {*}$slacks $count]
}
close $file
close $report
puts [read [open $::env(REPORT)]]
