# ============================================================================
# eco_e.tcl : revision E metal-only change from revision D's spares
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set results $::env(RESULTS)
set start [clock seconds]

set_thread_count $layout_threads

apply_variant
source $::env(HOOKS)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The changed nets keep to the lowest signal layers, so that the change
# leaves the upper masks as they are.
set change_layers $::env(CHANGE_LAYERS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $::env(INPUT)
define_scenes
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: the layout has no instance $name"
    }
    return $inst
}

proc find_term {inst_name pin} {
    set term [[find_inst $inst_name] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $term
}

# Master, place and signal pins of every cell
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$term getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

set before [cell_state]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch is blocked again while the change routes, as in the stages that
# routed revision D, and opened before the layout is written.
set notch_inset [expr {round($notch_margin * $dbu)}]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2 - $notch_inset}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2 - $notch_inset}]
set notch_blockages {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend notch_blockages \
            [odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]]
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
set lost [dict create]
set made {}
set cut_ties {}

proc read_table {path columns} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != $columns} {
            error "eco: $path: expected $columns columns in '$line'"
        }
        lappend rows $line
    }
    close $file
    return $rows
}

# A spare's pins, its tie nets and the nets of the layout that it joins may
# be dont_touch. The marks are lifted for the edit and set again after it.
proc connect_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [find_inst $inst_name]
    set term [find_term $inst_name $pin]
    set spare [$inst isDoNotTouch]
    $inst setDoNotTouch 0

    set old [$term getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "eco: $inst_name/$pin is on $net_name already"
        }
        set old_dont_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $old_dont_touch
        dict set ::touched [$old getName] 1
        dict lappend ::lost [$old getName] $term
        if {[string match spare_*_tie*_low [$old getName]]} {
            lappend ::cut_ties [list [$old getName] $inst_name $pin]
        }
    }

    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend ::made $net_name
    }
    set net_dont_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $net_dont_touch
    dict set ::touched $net_name 1
    $inst setDoNotTouch $spare
}

set connections [read_table $::env(CONNECTIONS) 3]
foreach row $connections {
    connect_pin {*}$row
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The spare takes the place of one hop: the first flop's output goes on to
# the spare's SI, and the spare's output drives the next flop's SI.
set joins [read_table $::env(CHAINS) 4]
foreach row $joins {
    lassign $row spare previous next enable
    set hop [[find_term $previous QN] getNet]
    if {[[find_term $next SI] getNet] ne $hop} {
        error "eco: $next/SI does not follow $previous"
    }
    set output [[find_term $spare QN] getNet]
    if {$output eq "NULL"} {
        error "eco: spare $spare has no output net"
    }
    connect_pin $spare SI [$hop getName]
    connect_pin $next SI [$output getName]
    connect_pin $spare SE $enable
}

# Spares used
set used_spares {}
foreach row [concat $connections $joins] {
    set name [lindex $row 0]
    if {[string match spare_* $name] && $name ni $used_spares} {
        lappend used_spares $name
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A net that lost pins keeps its wire but for the branches that led only to
# those pins. A net that gained pins keeps its whole wire, and the router
# goes on from it to the new pins. Wire shapes of untouched nets, and of the
# touched ones away from the change, so stay as revision D drew them.
proc node_key {x y layer} {
    return "$x $y $layer"
}

proc on_segment {x y points} {
    lassign [lindex $points 0] x1 y1
    lassign [lindex $points end] x2 y2
    if {$x1 == $x2 && $x == $x1} {
        return [expr {$y > min($y1, $y2) && $y < max($y1, $y2)}]
    }
    if {$y1 == $y2 && $y == $y1} {
        return [expr {$x > min($x1, $x2) && $x < max($x1, $x2)}]
    }
    return 0
}

proc inside {x y box} {
    return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# Elements of a wire: each path of one segment, one via or one patch
proc wire_elements {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set elements {}
    set element {}
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 {
                if {[llength $element]} {
                    lappend elements $element
                }
                set element [dict create layer [[$decoder getLayer] getName] points {} via "" rects {}]
            }
            4 {
                dict lappend element points [$decoder getPoint]
            }
            7 {
                dict set element via [$decoder getTechVia]
            }
            8 {
                dict lappend element rects [$decoder getRect]
            }
            12 {
                break
            }
            default {
                error "eco: wire of [[$wire getNet] getName] has opcode $opcode, which the pruning does not read"
            }
        }
    }
    if {[llength $element]} {
        lappend elements $element
    }
    return $elements
}

proc element_nodes {element} {
    set points [dict get $element points]
    set layer [dict get $element layer]
    set via [dict get $element via]
    set nodes {}
    if {$via ne ""} {
        lassign [lindex $points 0] x y
        lappend nodes [node_key $x $y [[$via getBottomLayer] getName]] \
            [node_key $x $y [[$via getTopLayer] getName]]
    } else {
        foreach point $points {
            lappend nodes [node_key {*}$point $layer]
        }
    }
    return [lsort -unique $nodes]
}

proc prune_wire {net removed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set elements [wire_elements $wire]

    # Nodes of each element, with the ends of other paths that meet a
    # segment inside it
    set all_nodes {}
    foreach element $elements {
        lappend all_nodes {*}[element_nodes $element]
    }
    set all_nodes [lsort -unique $all_nodes]
    set incidence {}
    foreach element $elements {
        set nodes [element_nodes $element]
        if {[dict get $element via] eq "" && [llength [dict get $element points]] == 2} {
            foreach node $all_nodes {
                lassign $node x y layer
                if {$layer eq [dict get $element layer] && [on_segment $x $y [dict get $element points]]} {
                    lappend nodes $node
                }
            }
        }
        lappend incidence $nodes
    }

    # Pin nodes: the lowest node of a path inside a pin. Those inside the
    # removed pins no longer count.
    set terminals [dict create]
    set dead [dict create]
    foreach node $all_nodes {
        lassign $node x y layer
        foreach term $removed {
            if {[inside $x $y [$term getBBox]]} {
                dict set dead $node 1
            }
        }
        foreach term [$net getITerms] {
            if {[inside $x $y [$term getBBox]] && ![dict exists $dead $node]} {
                dict set terminals $node 1
            }
        }
    }

    # An element goes when at most one of its nodes still leads anywhere
    set alive [lrepeat [llength $elements] 1]
    set changed 1
    while {$changed} {
        set changed 0
        set degree [dict create]
        foreach nodes $incidence keep $alive element $elements {
            if {$keep && ![llength [dict get $element rects]]} {
                foreach node $nodes {
                    dict incr degree $node
                }
            }
        }
        set index 0
        foreach nodes $incidence keep $alive element $elements {
            if {$keep} {
                set leading 0
                foreach node $nodes {
                    if {[dict exists $terminals $node] || ([dict exists $degree $node] && [dict get $degree $node] > 1)} {
                        incr leading
                    }
                }
                set patch [llength [dict get $element rects]]
                if {(!$patch && $leading <= 1) || ($patch && ![dict exists $degree [lindex $nodes 0]])} {
                    lset alive $index 0
                    set changed 1
                }
            }
            incr index
        }
    }

    set removed_count 0
    foreach keep $alive {
        if {!$keep} {
            incr removed_count
        }
    }
    if {!$removed_count} {
        return 0
    }

    # The kept paths are written again in their order
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tech [ord::get_db_tech]
    foreach keep $alive element $elements {
        if {!$keep} {
            continue
        }
        $encoder newPath [$tech findLayer [dict get $element layer]] ROUTED
        foreach point [dict get $element points] {
            $encoder addPoint {*}$point
        }
        if {[dict get $element via] ne ""} {
            $encoder addTechVia [dict get $element via]
        }
        foreach rect [dict get $element rects] {
            $encoder addRect {*}$rect
        }
    }
    $encoder end

    return $removed_count
}

# Shapes of a net's wire that overlap, on their own layer, a pin that has
# left the net, where they would short to the pin's new net
proc lost_pin_overlaps {net removed} {
    set tech [ord::get_db_tech]
    set overlaps 0
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    set elements [wire_elements [$net getWire]]
    foreach term $removed {
        foreach geometry [$term getGeometries] {
            lassign $geometry pin_layer rect
            set pin_name [$pin_layer getName]
            foreach element $elements {
                set via [dict get $element via]
                set points [dict get $element points]
                if {$via ne ""} {
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    set half 0
                } else {
                    set layers [list [dict get $element layer]]
                    set half [expr {[[$tech findLayer [dict get $element layer]] getWidth] / 2}]
                }
                if {$pin_name ni $layers} {
                    continue
                }
                set xs {}
                set ys {}
                foreach point $points {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
                if {[tcl::mathfunc::max {*}$xs] + $half > [$rect xMin] &&
                    [tcl::mathfunc::min {*}$xs] - $half < [$rect xMax] &&
                    [tcl::mathfunc::max {*}$ys] + $half > [$rect yMin] &&
                    [tcl::mathfunc::min {*}$ys] - $half < [$rect yMax]} {
                    puts "eco: wire of [$net getName] on $pin_name overlaps\
                          [[$term getInst] getName]/[[$term getMTerm] getName], which left the net"
                    incr overlaps
                }
            }
        }
    }
    return $overlaps
}

set changed_nets {}
set pruned [dict create]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is gone"
    }
    lappend changed_nets $net
    if {[dict exists $lost $name]} {
        dict set pruned $name [prune_wire $net [dict get $lost $name]]
    }
}
write_db $results/mcif_edit.odb
write_def $results/mcif_edit.def

# Nets whose wire reaches above the change's layers keep their own
lassign [split $change_layers -] low_layer high_layer
set tech [ord::get_db_tech]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set restricted {}
foreach net $changed_nets {
    set top 0
    if {[$net getWire] ne "NULL"} {
        foreach element [wire_elements [$net getWire]] {
            set level [[$tech findLayer [dict get $element layer]] getRoutingLevel]
            if {[dict get $element via] ne ""} {
                set level [[[dict get $element via] getTopLayer] getRoutingLevel]
            }
            set top [expr {max($top, $level)}]
        }
    }
    if {$top <= $high_level} {
        lappend restricted $net
    }
}
restrict_net_layers $restricted $change_layers
global_route -end_incremental -congestion_report_file $results/congestion.rpt
detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    {*}[tool_options detailed_route]

foreach obstruction $notch_blockages {
    odb::dbObstruction_destroy $obstruction
}
global_connect
check_placement
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
set wiring_faults [wiring_faults]

# A pruned wire that the router kept over a lost pin would short to it
set overlaps 0
dict for {name terms} $lost {
    incr overlaps [lost_pin_overlaps [$block findNet $name] $terms]
}
drt::check_drc -output_file $results/drc.rpt

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

set fill_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $fill_pattern $master] && $master ni $fill_cells} {
        lappend fill_cells $master
    }
}

write_db  $results/mcif.odb
write_def $results/mcif.def
write_verilog -remove_cells $fill_cells $results/mcif.v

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

set after [cell_state]
set added 0
set moved 0
set resized 0
set rewired 0
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $entry 0]} {
        incr resized
    }
    if {[lrange $old 1 2] ne [lrange $entry 1 2]} {
        incr moved
    }
    if {[lindex $old 3] ne [lindex $entry 3]} {
        incr rewired
    }
}
set removed 0
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}

set file [open $results/changed.txt w]
foreach name $used_spares {
    puts $file "cell $name"
}
foreach net $changed_nets {
    puts $file "net [$net getName]"
}
close $file

set file [open $results/spares_used.txt w]
foreach name $used_spares {
    puts $file $name
}
close $file

set file [open $results/ties.txt w]
foreach tie $cut_ties {
    puts $file [join $tie \t]
}
close $file

write_report $results/eco.rpt [list \
    "connections"         [llength $connections] \
    "scan joins"          [llength $joins] \
    "spare cells used"    [llength $used_spares] \
    "tie inputs cut"      [llength $cut_ties] \
    "nets made"           [llength $made] \
    "nets routed again"   [llength $changed_nets] \
    "nets pruned"         [llength [dict keys $pruned]] \
    "wire paths pruned"   [tcl::mathop::+ 0 {*}[dict values $pruned]] \
    "cells rewired"       $rewired \
    "cells added"         $added \
    "cells removed"       $removed \
    "cells resized"       $resized \
    "cells moved"         $moved \
    "pins over a limit"   [limit_violations $results/limits.rpt] \
    "DRC markers"         [count_entries $results/drc.rpt] \
    "antenna violations"  $antenna_violations \
    "wiring faults"       $wiring_faults \
    "lost pins overlapped" $overlaps \
    "run time (s)"        [expr {[clock seconds] - $start}]]

# The change must route clean: no marker, antenna violation or open
set markers [count_entries $results/drc.rpt]
if {$markers || $antenna_violations || $wiring_faults || $overlaps} {
    error "eco: $markers DRC markers, $antenna_violations antenna violations, $wiring_faults wiring\
           faults and $overlaps wires over lost pins"
}
