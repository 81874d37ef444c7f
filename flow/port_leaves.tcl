# ============================================================================
# port_leaves.tcl : late port registers moved up the clock tree
# ============================================================================

# The registers on the port paths must be clocked within 5 % of the period
# of the mean arrival (35 ps at 701.4 ps). Those in the far corners of the
# west band sit on the last leaves of the tree. The leaf buffer of each
# whose estimated arrival is later than the mean by more than the limit is
# sized up to the tree's largest buffer. Moving such registers one buffer
# up the tree overshot by 30 to 60 ps and broke the clock slew limit, and a
# leaf buffer of their own came out later still.
set ::port_leaf_limit 20.0
set ::port_leaf_buffer BUFx12_ASAP7_75t_L

proc port_registers {patterns} {
    set registers [dict create]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1]
            set ends {}
            foreach path $paths {
                lappend ends [get_property $path endpoint]
            }
        } else {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 200 -endpoint_path_count 1]
            set ends {}
            foreach path $paths {
                lappend ends [get_property $path startpoint]
            }
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential]} {
                dict set registers [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $registers]
}

proc port_leaves {patterns} {
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk_pix func_slow]
    set large [[ord::get_db] findMaster $::port_leaf_buffer]

    set leaves [dict create]
    set registers [port_registers $patterns]
    foreach name $registers {
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        if {$arrival - $mean <= $::port_leaf_limit} {
            continue
        }
        set clock [[$block findInst $name] findITerm CLK]
        set leaf ""
        foreach term [[$clock getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set leaf [$term getInst]
            }
        }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts "port leaves: $name is not on a buffered leaf, left as it is"
            continue
        }
        dict lappend leaves [$leaf getName] $name
        puts [format "port leaves: %s on %s, %.1f ps after the mean" $name [$leaf getName] [expr {$arrival - $mean}]]
    }

    set sized 0
    dict for {leaf_name names} $leaves {
        set leaf [$block findInst $leaf_name]
        if {[[$leaf getMaster] getName] ne $::port_leaf_buffer} {
            puts "port leaves: $leaf_name from [[$leaf getMaster] getName] to $::port_leaf_buffer"
            $leaf swapMaster $large
            incr sized
        }
    }
    detailed_placement

    estimate_parasitics -placement
    set mean [mean_clock_arrival clk_pix func_slow]
    set latest -1e9
    set earliest 1e9
    foreach name $registers {
        set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
        set latest [expr {max($latest, $offset)}]
        set earliest [expr {min($earliest, $offset)}]
    }
    puts [format "port leaves: %d leaf buffers of %d late port registers sized up, now %.1f to %.1f ps from the mean" \
        $sized [llength [concat {*}[dict values $leaves]]] $earliest $latest]
}
