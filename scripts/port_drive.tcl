# ============================================================================
# port_drive.tcl : input slack of a view session without and with driver
# ============================================================================

set flow_dir [file join [file dirname [file dirname [info script]]] flow]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
apply_variant
set corner  $::env(CORNER)
set mode    $::env(MODE)
set start [clock seconds]

if {$mode eq "func"} {
    set name mcif_$corner
} else {
    set name mcif_${mode}_$corner
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Loaded as the view session loads it, with the constraints that it wrote
# without the driving cells
switch $corner {
    slow    { set corner_libs $slow_libs }
    typical { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "port drive: unknown corner $corner" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
source $::env(HOOKS)
view_timer_settings

if {![file exists $results/$name.sdc]} {
    error "port drive: no constraints $results/$name.sdc of the view session"
}
set ::clock_tree_built 1
read_sdc $results/$name.sdc
set_propagated_clock [all_clocks]

# Driver of the constraints
# Every set_driving_cell line must name one cell, pin and input slew.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set drivers {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {![string match "set_driving_cell *" $line]} {
        continue
    }
    set rise 0
    set fall 0
    if {![regexp -- {-lib_cell\s+\{?([^\s\}]+)} $line -> cell]
            || ![regexp -- {-pin\s+\{?([^\s\}]+)} $line -> pin]} {
        error "port drive: no cell or pin in '$line'"
    }
    regexp -- {-input_transition_rise\s+(\S+)} $line -> rise
    regexp -- {-input_transition_fall\s+(\S+)} $line -> fall
    lappend drivers [list $cell $pin [expr {double($rise)}] [expr {double($fall)}]]
}
set drivers [lsort -unique $drivers]
if {[llength $drivers] != 1} {
    error "port drive: expected one driving cell in $::env(SDC), found '$drivers'"
}
lassign [lindex $drivers 0] cell pin rise fall
set driver_cell [get_lib_cells */$cell]
if {[llength $driver_cell] != 1} {
    error "port drive: [llength $driver_cell] library cells named $cell"
}
set driver_file [get_property [get_property $driver_cell library] filename]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack of each input, data edge, check and capturing clock
proc input_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach check {setup hold} delay {max min} {
                foreach path [find_timing_paths -${edge}_from $port -path_delay $delay] {
                    set clock [get_property $path endpoint_clock]
                    if {$clock in {{} NULL}} {
                        continue
                    }
                    set key [list $name $edge $check [get_name $clock]]
                    set slack [get_property $path slack]
                    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                        dict set slacks $key $slack
                    }
                }
            }
        }
    }
    return $slacks
}

# Clock ports keep no driver, as in the view session, so that the clock side
# of every path is the one that the model was written with.
set inputs [all_inputs -no_clocks]
set bare [input_slacks $inputs]

# The model step reads the setup and hold tables at this clock slew
set data_names [lmap port $inputs {get_full_name $port}]
foreach port [all_inputs] {
    if {[get_full_name $port] in $data_names} {
        continue
    }
    foreach edge {rise fall} {
        set slew [get_property [sta::get_port_pin $port] slew_max_$edge]
        if {$slew != 0} {
            error "port drive: clock port [get_full_name $port] has a $edge slew of $slew ps, not zero"
        }
    }
}

set_driving_cell -lib_cell $cell -pin $pin -input_transition_rise $rise -input_transition_fall $fall $inputs
set driven [input_slacks $inputs]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set keys [lsort -unique [concat [dict keys $bare] [dict keys $driven]]]
set report [open $results/$name.drive w]
puts $report "mode\t$mode"
puts $report "corner\t$corner"
puts $report "driver\t$cell\t$pin\t$rise\t$fall\t$driver_file"
foreach key $keys {
    set values {}
    foreach slacks [list $bare $driven] {
        lappend values [expr {[dict exists $slacks $key] ? [format %.3f [dict get $slacks $key]] : "none"}]
    }
    puts $report "input\t[join $key \t]\t[join $values \t]"
}
close $report

puts "port drive: $mode $corner, [llength $keys] input checks in [expr {[clock seconds] - $start}] s"
