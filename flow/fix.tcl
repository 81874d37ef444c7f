# ============================================================================
# fix.tcl : timing repairs on the routed database
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set results $::env(RESULTS)
set start [clock seconds]

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Most repair rounds, each a detailed route of the touched nets
set rounds 2

apply_variant

# A variant may repair one kind of slack in a session of its own
if {![info exists repair_steps]} {
    set repair_steps {setup hold}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $::env(INPUT)
define_scenes
source $platform_dir/setRC.tcl
extract $results/mcif.spef
read_constraints

set_dont_use $repair_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max \
    -clock $clock_layer_min-$routing_layer_max

set block [ord::get_db_block]

# Pins and place of every instance, to find the nets that an edit touched
proc connections {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$term getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $state
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# A round repairs on the extracted wires, then routes again every net on a
# new, moved or resized cell or with a changed pin set. Rounds end once every
# scene meets its margins and no pin is over a limit.
set history [list [list 0 {*}[scene_slacks] [limit_violations $results/limits.rpt] 0]]

for {set round 1} {$round <= $rounds} {incr round} {
    set met [expr {[lindex $history end end-1] == 0}]
    foreach {wns tns hold} [lrange [lindex $history end] 1 end-2] {
        if {$wns < $setup_margin || $hold < $hold_margin} {
            set met 0
        }
    }
    if {$met} {
        break
    }

    set old [connections]
    global_route -start_incremental
    set clock_sinks [lock_clock_sinks]

    repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
    if {"setup" in $repair_steps} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {"hold" in $repair_steps} {
        repair_hold fix
    }
    if {[info commands after_repairs] ne ""} {
        after_repairs
    }
    detailed_placement
    unlock_cells $clock_sinks

    set new [connections]
    set touched [dict create]
    dict for {name entry} $new {
        if {![dict exists $old $name] || [dict get $old $name] ne $entry} {
            foreach {pin net} [lindex $entry 2] {
                dict set touched $net 1
            }
            if {[dict exists $old $name]} {
                foreach {pin net} [lindex [dict get $old $name] 2] {
                    dict set touched $net 1
                }
            }
        }
    }
    dict for {name entry} $old {
        if {![dict exists $new $name]} {
            foreach {pin net} [lindex $entry 2] {
                dict set touched $net 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    global_route -end_incremental -congestion_report_file $results/congestion_$round.rpt
    detailed_route -output_drc $results/route_drc_$round.rpt \
        -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
        {*}[tool_options detailed_route]

    extract $results/mcif.spef
    lappend history [list $round {*}[scene_slacks] [limit_violations $results/limits.rpt] \
        [dict size $touched]]
}

check_placement
set antenna_violations [check_antennas -report_file $results/antenna.rpt]

# The router's checker over the whole layout, macros and supplies included
drt::check_drc -output_file $results/drc.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results/mcif.odb
write_def $results/mcif.def

set report [open $results/rounds.rpt w]
puts $report "Worst setup and hold slack (ps) by scene, pins over a limit and nets rerouted"
set labels {}
set columns "%-6s"
set values_format "%-6s"
foreach scene $scenes {
    lassign [split $scene _] mode corner
    lappend labels "$mode [dict get {slow SS fast FF} $corner]" "hold"
    append columns " %9s %9s"
    append values_format " %9.1f %9.1f"
}
puts $report [format "$columns %7s %7s" round {*}$labels limits nets]
foreach entry $history {
    lassign $entry round
    set values {}
    foreach {wns tns hold} [lrange $entry 1 end-2] {
        lappend values $wns $hold
    }
    puts $report [format "$values_format %7d %7d" \
        $round {*}$values {*}[lrange $entry end-1 end]]
}
close $report
puts [read [open $results/rounds.rpt]]

write_report $results/fix.rpt [list \
    "repair rounds"        [expr {[llength $history] - 1}] \
    "pins over a limit"    [lindex $history end end-1] \
    "DRC markers"          [count_entries $results/drc.rpt] \
    "antenna violations"   $antenna_violations \
    "run time (s)"         [expr {[clock seconds] - $start}]]
