# ============================================================================
# backend.tcl : modes, corners and reports of the back-end stages
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# FF views of the same cells. The SRAMs have one typical view, which serves
# both corners, and the constraints derate it.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set scenes    {func_slow func_fast shift_slow shift_fast}

# Cell reports ignore these
set fill_pattern {^(DECAP|FILLER)}

# Margins of every repair after the tree. Slew and capacitance are in per
# cent of their limits.
set setup_margin 5
set hold_margin  5
set slew_margin  10
set cap_margin   10

# SLVT is open to repair once the tree stands
set repair_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]

# Options of the layout tool beyond OpenROAD's come from a hook file, if the
# flow names one. Without it every command runs with OpenROAD's options.
if {[info exists ::env(HOOKS)] && $::env(HOOKS) ne ""} {
    source $::env(HOOKS)
}
if {[info commands tool_options] eq ""} {
    proc tool_options {command} { return {} }
}

# ----------------------------------------------------------------------------
# Libraries, scenes and constraints
# ----------------------------------------------------------------------------

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
}

# Both modes at both corners, as sign-off times them. Each scene takes its
# own corner's libraries.
proc define_scenes {} {
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_mode func
}

# The constraints find the mean clock arrival at the registers as they are
# read, so the tree and its parasitics must be in place by then.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc -mode func  $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# ----------------------------------------------------------------------------
# Repair and parasitics
# ----------------------------------------------------------------------------

# The functional mode holds scan_en by case analysis, which hides the slew
# of its buffer tree from the repair. The case is lifted while slew,
# capacitance and fanout are repaired.
proc repair_limits {args} {
    set_mode func
    unset_case_analysis [get_ports $::scan_enable]
    repair_design {*}$args
    set_case_analysis 0 [get_ports $::scan_enable]
}

# Registers and clock gates are locked while the repairs after the tree run.
# Setup repair moves a few cells off the supply rails that sag most, and a
# register moved so can end up tens of microns from the leaf buffer that
# clocks it, with a slow clock edge.
proc lock_clock_sinks {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] eq "CLOCK"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
                break
            }
        }
    }
    return $locked
}

proc unlock_cells {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Hold repair of every back-end stage, which names itself
proc repair_hold {stage} {
    repair_timing -hold -hold_margin $::hold_margin
}

# Pins over a slew, capacitance or fanout limit, scan_en's tree included
proc limit_violations {file_name} {
    set_mode func
    unset_case_analysis [get_ports $::scan_enable]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file_name
    set_case_analysis 0 [get_ports $::scan_enable]
    set count 0
    set file [open $file_name]
    foreach line [split [read $file] \n] {
        if {[string match "*(VIOLATED)*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# The timer takes extracted wires only through a SPEF file
proc extract {file_name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $file_name
    read_spef $file_name
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Setup WNS, setup TNS and hold WNS of every scene, in ps
proc scene_slacks {} {
    set values {}
    foreach scene $::scenes {
        lappend values [sta::worst_slack -max -corner $scene] \
            [sta::total_negative_slack -max -corner $scene] \
            [sta::worst_slack -min -corner $scene]
    }
    return $values
}

# Entries of a checker's or the global router's report, one per marker or
# per gcell edge over its adjusted capacity
proc count_entries {file_name} {
    set count 0
    if {[file exists $file_name]} {
        set file [open $file_name]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $file
    }
    return $count
}

# Stage report: instance counts, Vt share, slack by scene, then the stage's
# own rows as label and value pairs
proc write_report {file_name rows} {
    set cells 0
    set taps 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp $::fill_pattern $name]} {
            continue
        }
        incr cells
        if {[string match TAPCELL* $name]} {
            incr taps
        } elseif {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }

    set report [open $file_name w]
    puts $report [format "%-36s %d" "instances, macros and fill aside" $cells]
    puts $report [format "%-36s %d" "instances, taps aside too" [expr {$cells - $taps}]]
    puts $report [format "%-36s %.1f" "SLVT share of instances (%)" [expr {100.0 * $slvt / $cells}]]
    puts $report ""
    puts $report [format "%-12s %10s %10s %10s" scene "WNS (ps)" "TNS (ps)" "hold (ps)"]
    foreach scene $::scenes {wns tns hold} [scene_slacks] {
        puts $report [format "%-12s %10.1f %10.1f %10.1f" $scene $wns $tns $hold]
    }
    puts $report ""
    foreach {label value} $rows {
        puts $report [format "%-36s %s" $label $value]
    }
    close $report
    puts [read [open $file_name]]
}
