# ============================================================================
# cts.tcl : clock trees, constraints after the tree and repair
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

# LVT buffers only, so that the tree keeps one Vt from root to leaf
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The platform prices clock wires at 51 ohm/um. The trunks are routed on M5
# and above, at 19 ohm/um.
set clock_rc_layer M5

# Skew bound of each tree, ps
set clock_skew_limit 30

# Clock gates are recognized by name
set clock_gate_pattern ICG*

# clk_reg's tree is held to the mean insertion delay of clk_pix's within this
# many ps, by delay buffers at its root
set tree_balance      10
set tree_delay_buffer BUFx4_ASAP7_75t_L

apply_variant

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The tree is built in the functional mode, before its mean arrival is known
read_libraries
read_db $::env(INPUT)
define_scenes
read_sdc -mode func $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max \
    -clock $clock_layer_min-$routing_layer_max

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of its own, balanced
# apart from the flops that feed them. Their clock pins come off the net here
# and are hung on the register tree once it stands.
# Where a clock gate of its own drives an SRAM's clock pin, the gate's clock
# pin comes off instead, and the gate is hung on the tree in the place of the
# SRAM's leaf buffer below.
set sram_clocks [dict create]
set sram_gates  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set gate ""
        foreach term [[$pin getNet] getITerms] {
            if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
                set gate [$term getInst]
            }
        }
        if {$gate ne ""} {
            set pin [$gate findITerm CLK]
            dict set sram_gates [$inst getName] $gate
        }
        dict set sram_clocks [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off their nets,\
    [dict size $sram_gates] of them at the SRAM's clock gate"

# ----------------------------------------------------------------------------
# Clock cells in register regions
# ----------------------------------------------------------------------------

# The placer and the tree builder keep every cell outside a region that it
# does not belong to, clock gates and tree buffers too. A gate of registers
# in the register block then stood 50 to 70 um off, and its branch reached
# the AXI read-data registers 170 ps after the rest of clk_reg. A gate or
# tree buffer whose loads all lie in one region joins that region at the
# centre of its loads, and the walk repeats up the tree.
proc join_load_regions {} {
    set block [ord::get_db_block]
    set joined 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set gate [string match $::clock_gate_pattern $master]
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
                || (!$gate && $master ni $::clock_buffers)} {
                continue
            }
            set net "NULL"
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    set net [$term getNet]
                }
            }
            if {$net eq "NULL" || (!$gate && [$net getSigType] ne "CLOCK")} {
                continue
            }

            set groups {}
            set x_sum 0.0
            set y_sum 0.0
            set loads 0
            foreach term [$net getITerms] {
                set load [$term getInst]
                if {$load eq $inst} {
                    continue
                }
                set group [$load getGroup]
                lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
                lassign [$load getLocation] x y
                set x_sum [expr {$x_sum + $x}]
                set y_sum [expr {$y_sum + $y}]
                incr loads
            }
            set groups [lsort -unique $groups]
            if {$loads == 0 || [llength $groups] != 1 || [lindex $groups 0] eq ""} {
                continue
            }

            [$block findGroup [lindex $groups 0]] addInst $inst
            $inst setLocation [expr {round($x_sum / $loads)}] [expr {round($y_sum / $loads)}]
            incr joined
            set found 1
        }
    }
    return $joined
}

puts "cts: [join_load_regions] clock gates moved into the regions of their registers"
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[tool_options clock_tree_synthesis]

# Free-running nets of a clock's tree. The walk follows the tree's buffers
# from the root net and stops at clock gates.
proc tree_nets {root_name} {
    set nets {}
    set pending [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [[$inst getMaster] getName] in $::clock_buffers} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Each SRAM gets a leaf buffer of its own, a twin of the tree buffer nearest
# its clock pin: same input net, same place. A shared leaf would carry the
# 25 fF clock pin and come late for its flops, and a buffer at the SRAM would
# load the feed net with the wire out to it. The twin of a buffer above the
# leaves clocks its SRAM early, which only eases hold into the SRAM.
set sram_leaf_buffer BUFx8_ASAP7_75t_L
set sram_gate_cell   ICGx4_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

set hung 0
foreach root [lsort -unique [dict values $sram_clocks]] {
    set tree_buffers {}
    foreach net [tree_nets $root] {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend tree_buffers [$term getInst]
            }
        }
    }
    if {![llength $tree_buffers]} {
        error "cts: the tree of $root has no buffer"
    }

    dict for {name net_name} $sram_clocks {
        if {$net_name ne $root} {
            continue
        }
        set pin [[$block findInst $name] findITerm clk]
        lassign [$pin getAvgXY] found x y
        set nearest ""
        foreach tree_buffer $tree_buffers {
            lassign [$tree_buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $tree_buffer
                set nearest_distance $distance
            }
        }

        lassign [$nearest getLocation] buffer_x buffer_y
        set feed [[$nearest findITerm A] getNet]
        if {[dict exists $sram_gates $name]} {
            # The SRAM's clock gate takes the leaf buffer's place, sized
            # to drive the wire out to the SRAM
            set gate [dict get $sram_gates $name]
            $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
            [$gate findITerm CLK] connect $feed
            $gate setLocation $buffer_x $buffer_y
        } else {
            $pin connect $feed
            insert_buffer -buffer_cell $sram_leaf_buffer -load_pins [get_pins $name/clk] \
                -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
                -buffer_name sram_clock -net_name sram_clock
        }
        puts [format "cts: %s beside %s, %.1f um away" $name [$nearest getName] \
            [expr {$nearest_distance / double($dbu)}]]
        incr hung
    }
}
if {$hung != [dict size $sram_clocks]} {
    error "cts: $hung of [dict size $sram_clocks] SRAM clock pins hung on the tree"
}

puts "cts: [join_load_regions] tree cells moved into the regions of their loads"
detailed_placement
stage_step tree

# ----------------------------------------------------------------------------
# Balance of the two trees
# ----------------------------------------------------------------------------

# The few hundred bits that cross between the domains need little hold
# repair only while both trees reach their registers at about the same mean
# insertion delay. The slow corner, which closes timing, decides.
set ::clock_tree_built 1
proc tree_means {} {
    estimate_parasitics -placement
    return [list [mean_clock_arrival clk_pix func_slow] [mean_clock_arrival clk_reg func_slow]]
}

lassign [tree_means] pixel_mean register_mean
set shortfall [expr {$pixel_mean - $register_mean}]
for {set added 0} {$pixel_mean - $register_mean > $tree_balance && $added < 8} {incr added} {
    set shortfall [expr {$pixel_mean - $register_mean}]
    insert_buffer -buffer_cell $tree_delay_buffer -net [get_nets -of_objects [get_ports clk_reg]] \
        -buffer_name clk_reg_delay -net_name clk_reg_delay
    detailed_placement
    lassign [tree_means] pixel_mean register_mean
}

# One delay buffer is a step of about 24 ps at SS, more than the window. A
# last buffer that leaves clk_reg further past clk_pix than it was short
# before is taken out again; it is the one that the port drives.
if {$added > 0 && $register_mean - $pixel_mean > $tree_balance
    && $register_mean - $pixel_mean > $shortfall} {
    set newest [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clk_reg]] -filter "direction == input"]]
    if {[llength $newest] != 1 || ![string match clk_reg_delay* [get_full_name $newest]]} {
        error "cts: the clk_reg port does not drive one delay buffer alone"
    }
    remove_buffers [get_full_name $newest]
    detailed_placement
    incr added -1
    lassign [tree_means] pixel_mean register_mean
}
puts [format "cts: mean insertion delay %.1f ps for clk_pix, %.1f ps for clk_reg, %d delay buffers" \
    $pixel_mean $register_mean $added]
if {abs($pixel_mean - $register_mean) > $tree_balance} {
    puts "cts: the trees of clk_pix and clk_reg differ by more than $tree_balance ps"
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree stands. The functional ones
# are read again on top of the first, and scan shift joins them.
estimate_parasitics -placement
read_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_dont_use $repair_dont_use
set clock_sinks [lock_clock_sinks]

repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold cts
detailed_placement

unlock_cells $clock_sinks
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set rows {}
foreach scene {func_slow func_fast} {
    foreach clock {clk_pix clk_reg} {
        lappend rows "mean latency $clock $scene (ps)" \
            [format %.1f [mean_clock_arrival $clock $scene]]
    }
}
lappend rows \
    "pins over a limit"  [limit_violations $results/cts_limits.rpt] \
    "run time (s)"       [expr {[clock seconds] - $start}]
write_report $results/cts.rpt $rows

write_db  $results/mcif.odb
write_def $results/mcif.def
