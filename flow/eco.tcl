# ============================================================================
# eco.tcl : revision B pin move on the routed revision A layout
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set results $::env(RESULTS)
set start [clock seconds]

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $::env(INPUT)
define_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max \
    -clock $clock_layer_min-$routing_layer_max

set block [ord::get_db_block]

# Pin shapes and cell places before the change
proc pin_boxes {} {
    set boxes [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set boxes [$bterm getName] $shapes
    }
    return $boxes
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set pins_before  [pin_boxes]
set cells_before [cell_places]

# ----------------------------------------------------------------------------
# Pin move
# ----------------------------------------------------------------------------

# The ports of the video out group go to the edge that the revision B order
# gives them, spread over that edge's span as the floorplan spreads every
# group. The floorplan's pin script stays as revision A ran it.
set order {}
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend order $line
    }
}
close $file

set group_ports {}
foreach entry $order {
    lassign $entry edge port
    if {[string match vo_* $port]} {
        lappend group_ports $port
        lappend group_edges $edge
    }
}
set edge [lindex $group_edges 0]
if {[llength [lsort -unique $group_edges]] != 1 || ![info exists pin_span($edge,video_out)]} {
    error "eco: video out must stand on one edge with a span, not on [lsort -unique $group_edges]"
}
if {[llength $group_ports] != [llength [get_ports vo_*]]} {
    error "eco: [llength $group_ports] video out pins listed for [llength [get_ports vo_*]] ports"
}

# Track of a layer nearest to a coordinate, in um
proc on_track {layer_name position} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu [$block getDbUnitsPerMicron]
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

global_route -start_incremental

lassign $pin_span($edge,video_out) low high
set step   [expr {($high - $low) / double([llength $group_ports])}]
set layers $pin_layers($edge)
set index 0
suppress_message PPL 70
foreach port $group_ports {
    if {$edge in {south east}} {
        set along [expr {$low + ($index + 0.5) * $step}]
    } else {
        set along [expr {$high - ($index + 0.5) * $step}]
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer $along]
    switch $edge {
        south { set location [list $along 0.0] }
        north { set location [list $along $die_height] }
        west  { set location [list 0.0 $along] }
        east  { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
}
unsuppress_message PPL 70

set pins_after [pin_boxes]
set moved_pins {}
dict for {name shapes} $pins_after {
    if {$shapes ne [dict get $pins_before $name]} {
        lappend moved_pins $name
    }
}
foreach name $moved_pins {
    if {![string match vo_* $name]} {
        error "eco: pin $name moved, but only video out may"
    }
}
if {[llength $moved_pins] != [llength [get_ports vo_*]]} {
    error "eco: [llength $moved_pins] pins moved for [llength [get_ports vo_*]] video out ports"
}

# The wires to the old pin places go, and the router joins the new ones
foreach name $moved_pins {
    set net [[$block findBTerm $name] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental -congestion_report_file $results/congestion.rpt
detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    {*}[tool_options detailed_route]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set cells_after [cell_places]
set cells_moved 0
set cells_added 0
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr cells_added
    } elseif {$place ne [dict get $cells_before $name]} {
        incr cells_moved
    }
}
set cells_removed 0
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr cells_removed
    }
}

check_placement
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
drt::check_drc -output_file $results/drc.rpt

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

write_db  $results/mcif.odb
write_def $results/mcif.def
set fill_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $fill_pattern $master] && $master ni $fill_masters} {
        lappend fill_masters $master
    }
}
write_verilog -remove_cells $fill_masters $results/mcif.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $results/mcif_$corner.spef
}
read_spef $results/mcif_slow.spef
read_constraints
write_sdc -mode func $results/mcif.sdc
write_sdc -mode shift $results/mcif_shift.sdc

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_report $results/eco.rpt [list \
    "pins moved"          [llength $moved_pins] \
    "cells added"         $cells_added \
    "cells moved"         $cells_moved \
    "cells removed"       $cells_removed \
    "pins over a limit"   [limit_violations $results/limits.rpt] \
    "DRC markers"         [count_entries $results/drc.rpt] \
    "antenna violations"  $antenna_violations \
    "run time (s)"        [expr {[clock seconds] - $start}]]
