# ============================================================================
# eco_c.tcl : revision C functional ECO on the routed revision B layout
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

set eco_prefix  eco_c_
set rounds      2

# Pins that a cell's place ignores, and nets too wide to say where a cell
# belongs, such as the resets
set placement_pins {CLK SE SI}
set wide_net        16

# Buffer of the new cones' branch at a port
set port_branch_cell BUFx2_ASAP7_75t_L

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
set dbu   [$block getDbUnitsPerMicron]

proc is_fill {inst} {
    return [regexp $::fill_pattern [[$inst getMaster] getName]]
}

# Master, place and signal pins of every cell but fill
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            continue
        }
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
set start_cells [dict keys $before]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The finish stage of revision A took the notch's blockages out. The first
# layout of revision C then had an M5 wire 42 nm from the notch's edge,
# which the router passed and sign-off's checker failed on spacing to the
# die's outline. The notch is blocked again while the ECO routes, with a
# margin, and opened before the layout is written.
set notch_margin [expr {round(0.2 * $dbu)}]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2 - $notch_margin}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2 - $notch_margin}]
set notch_blockages {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend notch_blockages \
            [odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]]
    }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set registers {}
set cone_cells {}
set leaves [dict create]
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        register { lappend registers [lrange $line 1 end] }
        cell     { lappend cone_cells [lrange $line 1 end] }
        leaf     { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        default  { error "eco: unknown patch line '$line'" }
    }
}
close $file

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes for the edit and comes back at the end, in the masters that the
# finish stage used, decaps and the widest first.
set fill_masters {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        set master [$inst getMaster]
        dict set fill_masters [$master getName] \
            [list [string match DECAP* [$master getName]] [$master getWidth]]
        odb::dbInst_destroy $inst
    }
}
set fill_order {}
dict for {name key} $fill_masters {
    lappend fill_order [list $name {*}$key]
}
set fill_cells {}
foreach entry [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $fill_order]] {
    lappend fill_cells [lindex $entry 0]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Changed registers drop their old data input. New ones are made as the scan
# flop of their master, and join the clock leaf and scan enable of the
# register beside them that shares their clock in the new netlist.
proc scan_master {name} {
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        error "eco: no scan twin for $name"
    }
    return [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
}

set net_count 0
proc new_net {} {
    set net [odb::dbNet_create [ord::get_db_block] "${::eco_prefix}net_$::net_count"]
    incr ::net_count
    return $net
}

# Nets of the new netlist, by name, in the layout
set nets [dict create]
set new_registers {}
foreach entry $registers {
    lassign $entry name master kind data_net source siblings
    if {$kind eq "changed"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: the layout has no register $name"
        }
        [$inst findITerm D] disconnect
    } else {
        if {[$block findInst $name] ne "NULL"} {
            error "eco: new register $name is in the layout already"
        }
        set inst [odb::dbInst_create $block [scan_master $master] $name]
        set output [new_net]
        [$inst findITerm QN] connect $output
        lappend new_registers [list $inst $source $siblings]
    }
    dict set data_nets $name $data_net
}

# Every leaf is a register's output or an input port. A port's buffer stands
# in for the port.
proc leaf_net {entry} {
    set block [ord::get_db_block]
    switch [lindex $entry 0] {
        register {
            lassign $entry kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: leaf register $name is not in the layout"
            }
            set term [$inst findITerm $pin]
            if {$term eq "NULL"} {
                set term [$inst findITerm QN]
            }
            return [$term getNet]
        }
        port {
            set net [[$block findBTerm [lindex $entry 1]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [port_branch $buffer]
                }
            }
            return $net
        }
    }
    error "eco: unknown leaf $entry"
}

# The cones take a port through a buffer of their own beside the port's
# buffer, so that the paths that the port already drives keep their load.
# Hung on the port buffer itself, the new cones added 8 fF to the AXI valid
# inputs and took 21 ps of their setup slack.
set port_buffers {}
proc port_branch {buffer} {
    set name "$::eco_prefix[$buffer getName]_branch"
    set block [ord::get_db_block]
    set branch [$block findInst $name]
    if {$branch eq "NULL"} {
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::port_branch_cell] $name]
        [$branch findITerm A] connect [[$buffer findITerm Y] getNet]
        [$branch findITerm Y] connect [new_net]
        $branch setLocation {*}[$buffer getLocation]
        $branch setPlacementStatus PLACED
        lappend ::port_buffers $branch
    }
    return [[$branch findITerm Y] getNet]
}

dict for {name entry} $leaves {
    set net [leaf_net $entry]
    if {$net eq "NULL"} {
        error "eco: leaf $name has no net in the layout"
    }
    dict set nets $name $net
}

proc net_for {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [new_net]
    }
    return [dict get $::nets $name]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

set new_cells {}
set cell_count 0
foreach entry $cone_cells {
    lassign $entry name master pins owners
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${eco_prefix}$cell_count"]
    incr cell_count
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [net_for $net_name]
    }
    lappend new_cells $inst
    dict set cell_owners $inst $owners
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A new register joins the region that the floorplan gives registers of its
# name, and a cone cell the region of every register that it feeds. Left
# outside, the cones of the register block were legalized up to 140 um away
# from it, and the AXI inputs lost 21 ps of setup.
set region_patterns [list register_block $register_block output_corner $output_registers]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    foreach {region pattern} $region_patterns {
        if {[string match $pattern [$inst getName]]} {
            [$block findGroup $region] addInst $inst
        }
    }
}
set joined 0
foreach inst $new_cells {
    set groups {}
    foreach name [dict get $cell_owners $inst] {
        set group [[$block findInst $name] getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
        [$block findGroup [lindex $groups 0]] addInst $inst
        incr joined
    }
}
puts "eco: $joined cone cells joined the regions of their registers"

foreach entry $registers {
    set name [lindex $entry 0]
    [[$block findInst $name] findITerm D] connect [net_for [dict get $data_nets $name]]
}

# ----------------------------------------------------------------------------
# Clock leaves and scan enable of the new registers
# ----------------------------------------------------------------------------

# Each new cell starts at the middle of the placed cells that share its
# signal nets, ahead of legal placement. Passes repeat for cells whose
# neighbours are new as well.
proc centre_of {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getName] in $::placement_pins
                || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > $::wide_net} {
            continue
        }
        foreach other $others {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$owner getLocation] x y
            incr xs $x
            incr ys $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr xs [$box xMin]
            incr ys [$box yMin]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set unplaced [concat $new_cells [lmap entry $new_registers {lindex $entry 0}]]
while {[llength $unplaced]} {
    set waiting {}
    set placed {}
    foreach inst $unplaced {
        set centre [centre_of $inst]
        if {$centre eq {}} {
            lappend waiting $inst
        } else {
            lappend placed $inst $centre
        }
    }
    if {![llength $placed]} {
        error "eco: [llength $waiting] new cells have no placed neighbour"
    }
    foreach {inst centre} $placed {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}

# The clock leaf of the nearest register that shares the new register's
# clock in the new netlist
proc distance {inst other} {
    lassign [$inst getLocation] x1 y1
    lassign [$other getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach entry $new_registers {
    lassign $entry inst source siblings
    set best ""
    foreach name $siblings {
        set other [$block findInst $name]
        if {$other eq "NULL" || [$other findITerm SE] eq "NULL"} {
            continue
        }
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set sibling $other
        }
    }
    if {$best eq ""} {
        error "eco: no register of the layout shares the clock of [$inst getName] ($source)"
    }
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
    dict set clock_of [$inst getName] [list [$sibling getName] [[[$sibling findITerm CLK] getNet] getName]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# New clk_reg registers join the clk_reg part of the mixed chain, and new
# clk_pix registers a clk_pix chain. Each group goes in, west to east, after
# the register whose clock leaf it shares, so that the scan input hangs on a
# short wire. A first try after the nearest flop of any chain put a clk_pix
# group behind an SRAM write data register, whose path to four macros then
# missed setup by 115 ps. A chain's last flop and synchronizer stages are
# passed over, and then the nearest flop is taken.
set chains [dict create]
set file [open $::env(CHAINS)]
gets $file header
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain domain position name
    dict lappend chains $chain [list $domain $name]
}
close $file

proc insert_group {group domain beside} {
    set block [ord::get_db_block]
    set xs 0
    set ys 0
    foreach inst $group {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
    }
    set x [expr {$xs / [llength $group]}]
    set y [expr {$ys / [llength $group]}]
    set best ""
    dict for {chain members} $::chains {
        for {set i 0} {$i < [llength $members] - 1} {incr i} {
            lassign [lindex $members $i] member_domain name
            lassign [lindex $members [expr {$i + 1}]] next_domain
            if {$member_domain ne $domain || $next_domain ne $domain || [string match *stage* $name]} {
                continue
            }
            lassign [[$block findInst $name] getLocation] fx fy
            set gap [expr {$name eq $beside ? -1 : abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set place [list $chain $i]
            }
        }
    }
    lassign $place chain index
    set members [dict get $::chains $chain]
    set previous [$block findInst [lindex [lindex $members $index] 1]]
    set next [$block findInst [lindex [lindex $members [expr {$index + 1}]] 1]]
    set net [[$previous findITerm QN] getNet]
    set ordered {}
    foreach inst $group {
        lappend ordered [list $inst [lindex [$inst getLocation] 0]]
    }
    set added {}
    foreach entry [lsort -integer -index 1 $ordered] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend added [list $domain [$inst getName]]
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $net
    dict set ::chains $chain [concat [lrange $members 0 $index] $added [lrange $members [expr {$index + 1}] end]]
    puts "eco: [llength $group] flops of $domain into chain $chain after [$previous getName]"
}

set groups [dict create]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    regexp {^(.*?)(\\\[|\[|\$)} [$inst getName] -> register
    lassign [lindex $entry 1] kind source
    set domain [expr {$kind eq "port" ? $source : "clk_pix"}]
    if {$kind eq "gate"} {
        set sibling [$block findInst [lindex [dict get $clock_of [$inst getName]] 0]]
        foreach {chain members} $chains {
            foreach member $members {
                if {[lindex $member 1] eq [$sibling getName]} {
                    set domain [lindex $member 0]
                }
            }
        }
    }
    dict lappend groups [list $register $domain] $inst
}
dict for {key group} $groups {
    set beside [lindex [dict get $clock_of [[lindex $group 0] getName]] 0]
    insert_group $group [lindex $key 1] $beside
}

set file [open $results/mcif.scan_chains.tsv w]
puts $file "chain\tdomain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        puts $file "$chain\t[lindex $member 0]\t$position\t[lindex $member 1]"
        incr position
    }
}
close $file

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells whose outputs drive nothing any more go, until none is left: the old
# cones and the scan hold buffers that the new flops cut off. Registers,
# macros, taps and the clock tree are never taken.
proc drives_nothing {inst} {
    set outputs 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return [expr {![string match TAPCELL* [$master getName]] && ![is_fill $inst]}]
}

set removed 0
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[is_logic $inst] && [drives_nothing $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        set outputs {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend outputs [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

# Nets left with no pin at all
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Every cell of the start stays where it is. Only new cells are legalized,
# into the free sites nearest their start.
proc lock_start {} {
    set block [ord::get_db_block]
    foreach name $::start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_start {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}

set locked {}
lock_start
detailed_placement
unlock_start
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net whose pins changed or moved is routed again.
proc touched_nets {old new} {
    set touched [dict create]
    dict for {name entry} $new {
        if {![dict exists $old $name] || [dict get $old $name] ne $entry} {
            foreach {pin net} [lindex $entry 3] {
                dict set touched $net 1
            }
            if {[dict exists $old $name]} {
                foreach {pin net} [lindex [dict get $old $name] 3] {
                    dict set touched $net 1
                }
            }
        }
    }
    dict for {name entry} $old {
        if {![dict exists $new $name]} {
            foreach {pin net} [lindex $entry 3] {
                dict set touched $net 1
            }
        }
    }
    return [dict keys $touched]
}

proc route_touched {old round} {
    set block [ord::get_db_block]
    set touched {}
    foreach name [touched_nets $old [cell_state]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::results/congestion_$round.rpt
    detailed_route -output_drc $::results/route_drc_$round.rpt \
        -bottom_routing_layer $::routing_layer_min -top_routing_layer $::routing_layer_max \
        {*}[tool_options detailed_route]
    return $touched
}

set rerouted [route_touched $before 0]
extract $results/mcif.spef
read_constraints
write_db $results/mcif_edit.odb

# Paths of the edit before any repair
report_checks -path_delay max -group_path_count 10 -corner func_slow -format end > $results/edit_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner func_fast -format end > $results/edit_hold.rpt
report_checks -path_delay max -corner func_slow -fields {slew cap fanout} > $results/edit_setup_path.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repairs may add cells and size the new ones. Cells of the start are held
# in place and size.
set_dont_use $repair_dont_use

# A cell of the start drives the new cells' nets over a wire that it cannot
# be sized for, and sign-off read a buffer the repair had added there
# 0.5 ps over the 320 ps slew limit at SS. The limits get twice the common
# margin here.
set slew_margin [expr {2 * $slew_margin}]
set history [list [list 0 {*}[scene_slacks] [limit_violations $results/edit_limits.rpt] [llength $rerouted]]]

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

    set old [cell_state]
    global_route -start_incremental
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    lock_start

    repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin {*}[tool_options eco_repair_setup]
    repair_timing -hold -hold_margin $hold_margin {*}[tool_options eco_repair_hold]
    detailed_placement

    unlock_start
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 0
        }
    }

    set touched [route_touched $old $round]
    lappend rerouted {*}$touched
    extract $results/mcif.spef
    lappend history [list $round {*}[scene_slacks] [limit_violations $results/limits.rpt] [llength $touched]]
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

foreach obstruction $notch_blockages {
    odb::dbObstruction_destroy $obstruction
}

filler_placement $fill_cells
global_connect
check_placement
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
drt::check_drc -output_file $results/drc.rpt

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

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
}
set gone 0
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        incr gone
    }
}

# Cells and nets that the ECO added or routed again, for the DRC windows
set file [open $results/changed.txt w]
dict for {name entry} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
        puts $file "cell $name"
    }
}
foreach name [lsort -unique $rerouted] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file "net $name"
    }
}
close $file

set report [open $results/clock_leaves.rpt w]
puts $report [format "%-48s %-48s %s" register "beside" "clock net"]
dict for {name entry} $clock_of {
    puts $report [format "%-48s %-48s %s" $name {*}$entry]
}
close $report

set report [open $results/rounds.rpt w]
puts $report "Worst setup and hold slack (ps) by scene, pins over a limit and nets routed again"
puts $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s %7s %7s" round \
    "func SS" "hold" "func FF" "hold" "shift SS" "hold" "shift FF" "hold" limits nets]
foreach entry $history {
    lassign $entry round
    set values {}
    foreach {wns tns hold} [lrange $entry 1 end-2] {
        lappend values $wns $hold
    }
    puts $report [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %7d %7d" \
        $round {*}$values {*}[lrange $entry end-1 end]]
}
close $report
puts [read [open $results/rounds.rpt]]

write_report $results/eco.rpt [list \
    "registers changed"     [expr {[llength $registers] - [llength $new_registers]}] \
    "registers added"       [llength $new_registers] \
    "cone cells copied"     [llength $new_cells] \
    "cells added"           $added \
    "cells removed"         $gone \
    "cells resized"         $resized \
    "cells moved"           $moved \
    "nets routed again"     [llength [lsort -unique $rerouted]] \
    "pins over a limit"     [limit_violations $results/limits.rpt] \
    "DRC markers"           [count_entries $results/drc.rpt] \
    "antenna violations"    $antenna_violations \
    "run time (s)"          [expr {[clock seconds] - $start}]]
