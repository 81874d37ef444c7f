# ============================================================================
# port_leaves.tcl : late port registers moved up the clock tree
# ============================================================================

# The registers on the port paths must be clocked within 5 % of the period
# of the mean arrival (35 ps at 701.4 ps). Those in the far corners of the
# west band sit on the last leaves of the tree. Each whose estimated
# arrival is later than the mean by more than the limit takes its clock
# from the input net of its leaf buffer instead, one buffer earlier. A leaf
# buffer of their own on that net was tried and came out later still.
set ::port_leaf_limit 20.0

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

    set moved 0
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
        set feed [[$leaf findITerm A] getNet]
        $clock disconnect
        $clock connect $feed
        incr moved
        puts [format "port leaves: %s from %s to its input net, %.1f ps after the mean" \
            $name [$leaf getName] [expr {$arrival - $mean}]]
    }

    estimate_parasitics -placement
    set latest -1e9
    set earliest 1e9
    foreach name $registers {
        set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
        set latest [expr {max($latest, $offset)}]
        set earliest [expr {min($earliest, $offset)}]
    }
    puts [format "port leaves: %d of %d port registers moved, now %.1f to %.1f ps from the mean" \
        $moved [llength $registers] $earliest $latest]
}
