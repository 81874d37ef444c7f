# ============================================================================
# sram_clocks.tcl : SRAM clock buffers moved to a feed of the right time
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

# The clock-tree stage hangs each SRAM's clock buffer on the input net of the
# tree buffer nearest to the SRAM. That buffer can sit on a late branch, and
# an SRAM clocked after the registers that write it needs delay on every
# write bit for its 50 ps hold time. Here each SRAM clock buffer takes the
# feed whose estimated arrival at the SRAM comes nearest to the registers'
# mean arrival less a lead, and moves to that feed's buffer. The estimate
# adds the buffer's delay and a delay by wire length to the arrival at the
# feed's input, both at SS and taken from routed trials, since the
# placement's estimates read these long clock wires slower than the router's.
set ::sram_clock_lead     20.0
set ::sram_clock_reach    120.0
set ::sram_buffer_delay   40.0
set ::sram_gate_delay     40.0
set ::sram_lead_reference mean
set ::sram_wire_delay     0.5

proc sram_feed_arrivals {root} {
    set arrivals [dict create]
    foreach net [tree_nets $root] {
        foreach term [$net getITerms] {
            set buffer [$term getInst]
            if {[$term isOutputSignal] && ![string match sram_clock* [$buffer getName]]} {
                dict set arrivals $buffer [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
            }
        }
    }
    return $arrivals
}

# Earliest late arrival at the registers that start the paths into an
# SRAM's write data and address, in ps
proc sram_write_arrival {inst} {
    set pins {}
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {[string match wd_in* $name] || [string match addr_in* $name]} {
            lappend pins [sta::find_pin "[$inst getName]/$name"]
        }
    }
    set first ""
    foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$first eq "" || $arrival < $first} {
            set first $arrival
        }
    }
    if {$first eq ""} {
        error "sram clocks: no register writes [$inst getName]"
    }
    return $first
}

proc sram_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set moved 0
    set feeds [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set buffer ""
        foreach term [[[$inst findITerm clk] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set buffer [$term getInst]
            }
        }
        if {$buffer ne "" && [string match ICG* [[$buffer getMaster] getName]]} {
            # The SRAM's own clock gate stands in the buffer's place
            set input [$buffer findITerm CLK]
            set cell_delay $::sram_gate_delay
        } elseif {$buffer ne "" && [string match sram_clock* [$buffer getName]]} {
            set input [$buffer findITerm A]
            set cell_delay $::sram_buffer_delay
        } else {
            error "sram clocks: [$inst getName] has no SRAM clock buffer"
        }
        set root [clock_root [$inst findITerm clk]]
        if {![dict exists $feeds $root]} {
            dict set feeds $root [sram_feed_arrivals $root]
        }
        if {$::sram_lead_reference eq "earliest"} {
            set target [expr {[sram_write_arrival $inst] - $::sram_clock_lead}]
        } else {
            set target [expr {[mean_clock_arrival $root func_slow] - $::sram_clock_lead}]
        }

        lassign [[$inst findITerm clk] getAvgXY] found x y
        set best ""
        dict for {feed arrival} [dict get $feeds $root] {
            if {$feed eq $buffer || $arrival eq ""} {
                continue
            }
            lassign [$feed getLocation] feed_x feed_y
            set distance [expr {double(abs($feed_x - $x) + abs($feed_y - $y)) / $dbu}]
            if {$distance > $::sram_clock_reach} {
                continue
            }
            set estimate [expr {$arrival + $cell_delay + $::sram_wire_delay * $distance}]
            set miss [expr {abs($estimate - $target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $feed
                set best_miss $miss
                set best_estimate $estimate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "sram clocks: no tree buffer within reach of [$inst getName]"
        }

        $input disconnect
        $input connect [[$best findITerm A] getNet]
        if {[$buffer getGroup] ne "NULL"} {
            # A gate in its module's region would be legalized back into it
            [$buffer getGroup] removeInst $buffer
        }
        lassign [$best getLocation] feed_x feed_y
        $buffer setLocation $feed_x $feed_y
        incr moved
        puts [format "sram clocks: %s from the feed of %s, %.1f um, estimated at %.1f ps for %.1f ps" \
            [$inst getName] [$best getName] $best_distance $best_estimate $target]
    }
    detailed_placement
    puts "sram clocks: $moved SRAM clock buffers on new feeds"
}
