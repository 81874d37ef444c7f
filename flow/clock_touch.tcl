# ============================================================================
# clock_touch.tcl : drivers of late port-register leaves sized up
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/port_leaves.tcl
set results $::env(RESULTS)
set start [clock seconds]

set_thread_count $layout_threads

apply_variant

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Sign-off holds the port registers within 5 % of the period of the mean
# arrival (35.07 ps at 701.4 ps). A port register later than the mean by
# more than this, at SS on the extracted wires, has its leaf's driver sized
# up, where that driver feeds the leaf alone.
set late_limit   $::env(PORT_LATE_LIMIT)
set driver_cell  BUFx12_ASAP7_75t_L
set port_pattern {vi_* mv_* vo_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $::env(INPUT)
define_scenes
source $platform_dir/setRC.tcl
extract $results/mcif_before.spef
read_constraints

set block [ord::get_db_block]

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

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Offset of each port register from the clock's mean at SS
proc port_offsets {registers} {
    set mean [mean_clock_arrival clk_pix func_slow]
    set offsets [dict create]
    foreach name $registers {
        dict set offsets $name [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
    }
    return $offsets
}

# ----------------------------------------------------------------------------
# Drivers to size
# ----------------------------------------------------------------------------

set registers [port_registers $port_pattern]
set before [port_offsets $registers]
set drivers [dict create]
dict for {name offset} $before {
    if {$offset <= $late_limit} {
        continue
    }
    set leaf [net_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if {$leaf eq ""} {
        continue
    }
    set input [[$leaf findITerm A] getNet]
    set driver [net_driver $input]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "clock touch: $name has no buffer ahead of its leaf, left as it is"
        continue
    }
    if {[llength [$input getITerms]] != 2} {
        puts "clock touch: [$driver getName] feeds more than the leaf of $name, left as it is"
        continue
    }
    puts [format "clock touch: %s %.1f ps after the mean, leaf %s, driver %s (%s)" \
        $name $offset [$leaf getName] [$driver getName] [[$driver getMaster] getName]]
    dict set drivers [$driver getName] 1
}

# ----------------------------------------------------------------------------
# Edit and wiring
# ----------------------------------------------------------------------------

set sized 0
set touched [dict create]
if {[dict size $drivers]} {
    set old [connections]
    global_route -start_incremental
    set master [[ord::get_db] findMaster $driver_cell]
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $driver_cell} {
            puts "clock touch: $name from [[$inst getMaster] getName] to $driver_cell"
            $inst swapMaster $master
            incr sized
        }
    }
    detailed_placement

    set new [connections]
    dict for {name entry} $new {
        if {[dict get $old $name] ne $entry} {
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
    global_route -end_incremental -congestion_report_file $results/congestion.rpt
    detailed_route -output_drc $results/route_drc.rpt \
        -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
        {*}[tool_options detailed_route]
}

extract $results/mcif.spef
set after [port_offsets $registers]

check_placement
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
drt::check_drc -output_file $results/drc.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results/mcif.odb
write_def $results/mcif.def

proc offset_range {offsets} {
    set values [dict values $offsets]
    return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set rows [list \
    "port registers"                       [llength $registers] \
    "late limit (ps)"                      $late_limit \
    "drivers sized up"                     $sized \
    "nets routed again"                    [dict size $touched] \
    "port offsets at SS before (ps)"       [offset_range $before] \
    "port offsets at SS after (ps)"        [offset_range $after]]
foreach scene $scenes {wns tns hold} [scene_slacks] {
    lappend rows "$scene setup WNS, hold (ps)" [format "%.1f %.1f" $wns $hold]
}
lappend rows \
    "pins over a limit"    [limit_violations $results/limits.rpt] \
    "DRC markers"          [count_entries $results/drc.rpt] \
    "antenna violations"   $antenna_violations \
    "run time (s)"         [expr {[clock seconds] - $start}]
write_report $results/touch.rpt $rows
