# ============================================================================
# vt_recover.tcl : leakage recovery by threshold voltage swaps
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every RVT group at both corners, on top of the flow's own libraries. It
# must run before read_libraries and define_scenes. The FF view of the RVT
# SIMPLE group is a later release, whose XOR2 and XNOR2 carry one more arc
# without a condition. The timer passes that arc by (STA-1122) because the
# SS view links the cell, and times them by their conditional arcs.
proc vt_libraries {} {
    set rvt_libs [list \
        $::nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        $::nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        $::nldm/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
        $::nldm/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
        $::nldm/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
    foreach lib $rvt_libs {
        if {$lib ni $::slow_libs} {
            lappend ::slow_libs $lib
        }
        set fast_lib [string map {_SS_ _FF_} $lib]
        if {$fast_lib ni $::fast_libs} {
            lappend ::fast_libs $fast_lib
        }
    }
}

# ----------------------------------------------------------------------------
# Footprints
# ----------------------------------------------------------------------------

# Text of every macro of a cell LEF, by cell name without its Vt suffix. The
# implant layers carry the Vt in their names, so they are compared by shape.
proc lef_macros {file_name} {
    set macros [dict create]
    set file [open $file_name]
    set name ""
    foreach line [split [read $file] \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$name eq ""} {
            if {[regexp {^MACRO (\S+)_ASAP7_75t_[A-Z]+$} $line -> name]} {
                set text {}
            }
            continue
        }
        if {[regexp {^END \S+_ASAP7_75t_[A-Z]+$} $line]} {
            dict set macros $name $text
            set name ""
            continue
        }
        regsub -all {_ASAP7_75t_[A-Z]+} $line "" line
        regsub {^LAYER S?[LR]VT([NP]) ;$} $line {LAYER VT\1 ;} line
        lappend text $line
    }
    close $file
    return $macros
}

proc cell_lef {flavour} {
    set file_name [lsearch -inline -glob $::cell_lefs *_28_${flavour}_1x_*]
    if {$file_name eq ""} {
        error "vt: no ${flavour} cell LEF among the cell LEFs"
    }
    return $file_name
}

# ----------------------------------------------------------------------------
# Slack and leakage
# ----------------------------------------------------------------------------

# Worst setup slack in ps over the data pins of an instance. A flop's data
# inputs count too, because the RVT flop needs more setup time.
proc setup_slack {inst} {
    set worst 1e30
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set slack [[sta::db_to_sta_pin $term] slack max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst * 1e12}]
}

proc hold_slack {inst} {
    set worst 1e30
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set slack [[sta::db_to_sta_pin $term] slack min]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst * 1e12}]
}

# Leakage of the logic cells and of the SRAMs in mW, at the corner of a
# scene. Leakage needs no switching activity, so none is set.
proc leakage {scene_name} {
    set scene [sta::find_scene $scene_name]
    set cells 0.0
    set macros 0.0
    foreach inst [sta::network_leaf_instances] {
        set power [lindex [sta::instance_power $inst $scene] 2]
        if {[[$inst cell] name] in [list $::sram_line $::sram_vector]} {
            set macros [expr {$macros + $power}]
        } else {
            set cells [expr {$cells + $power}]
        }
    }
    return [list [expr {1e3 * $cells}] [expr {1e3 * $macros}]]
}

# Setup WNS and hold WNS of every scene, in ps
proc scene_wns {} {
    set values {}
    foreach {wns tns hold} [scene_slacks] {
        lappend values $wns $hold
    }
    return $values
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

# Reads the routed, repaired layout from input, moves cells with setup slack
# to the next higher Vt of the same footprint and writes the layout, its DEF
# and vt.rpt to results. SDC and SHIFT_SDC name the constraints.
proc vt_recover {input results} {
    set start [clock seconds]

    vt_libraries
    read_libraries
    read_db $input
    define_scenes
    source $::platform_dir/setRC.tcl
    extract $results/mcif.spef
    read_constraints

    set block [ord::get_db_block]
    set db    [ord::get_db]

    # Pairs of flavours, from and to
    set steps {L R SL L}
    set footprints [dict create]
    foreach flavour {L R SL} {
        dict set footprints $flavour [lef_macros [cell_lef $flavour]]
    }

    # Candidates
    # Clock cells keep their Vt so that the trees keep the skew they were
    # built with. A flop's clock pin sits on a clock net, but the flop is
    # a candidate, since its clock pin only loads the tree.
    set skip_names [list ${::scan_lockup_prefix}* spare_* clkbuf* sram_clock* clk_reg_delay*]
    set skip_masters {TAPCELL* TIE* ICG* DECAP* FILLER*}
    set candidates {}
    set refused [dict create]
    set checked [dict create]
    set skipped [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || ![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} {
            continue
        }
        set reason ""
        foreach pattern $skip_masters {
            if {[string match $pattern $master_name]} {
                set reason [string trimright $pattern *]
            }
        }
        foreach pattern $skip_names {
            if {[string match $pattern [$inst getName]]} {
                set reason [string trimright $pattern *]
            }
        }
        if {$reason eq "" && [$inst isDoNotTouch]} {
            set reason dont_touch
        }
        if {$reason eq ""} {
            foreach term [$inst getITerms] {
                if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                if {[sta::is_clock [sta::db_to_sta_pin $term]]} {
                    set reason "clock net"
                }
            }
        }
        if {$reason ne ""} {
            dict incr skipped $reason
            continue
        }

        set target [dict get $steps $flavour]
        set pair $base/$flavour
        if {![dict exists $checked $pair]} {
            set ok 1
            if {[$db findMaster ${base}_ASAP7_75t_$target] eq "NULL"
                || [get_lib_cells -quiet ${base}_ASAP7_75t_$target] eq ""} {
                set ok 0
            } elseif {![dict exists $footprints $flavour $base] || ![dict exists $footprints $target $base]
                || [dict get $footprints $flavour $base] ne [dict get $footprints $target $base]} {
                set ok 0
            }
            dict set checked $pair $ok
            if {!$ok} {
                puts "vt: ${base} $flavour to $target refused, no master, no timing view or another footprint"
            }
        }
        if {![dict get $checked $pair]} {
            dict incr refused $pair
            continue
        }
        lappend candidates [list $inst [$db findMaster ${base}_ASAP7_75t_$target] $master $flavour]
    }
    dict for {reason count} $skipped {
        puts "vt: $count cells kept, $reason"
    }
    set pairs 0
    dict for {pair ok} $checked {
        incr pairs $ok
    }
    puts "vt: [llength $candidates] candidates, $pairs master pairs of equal footprint,\
        [dict size $refused] refused"

    # Before
    set guard        10
    set target_slack [expr {$::setup_margin + $guard}]
    set wns_before   [scene_wns]
    set leakage_before  [leakage func_slow]
    set limits_before [limit_violations $results/limits_before.rpt]
    # A scene already under the hold margin, which the hold repair after this
    # stage mends, may lose up to 1 ps: a swapped cell's pin load moves its
    # clock leaf's arrival by a fraction of a ps, and no undo restores that.
    set floor [dict create]
    foreach scene $::scenes {wns hold} $wns_before {
        dict set floor $scene setup [expr {min($target_slack, $wns)}]
        dict set floor $scene hold  [expr {$hold < $::hold_margin ? $hold - 1.0 : $::hold_margin}]
    }
    puts [format "vt: leakage before %.4f mW in cells, %.4f mW in SRAMs" {*}$leakage_before]

    # Passes
    # A pass takes the cells at or above its threshold, largest slack first.
    # The first pass swaps all of them at once and relies on the undo after
    # it. The later passes time each swap: a cell is swapped only while its
    # slack, read again just before, is still at the threshold, and goes
    # back at once if its own paths fall under target_slack, so a path
    # gives up slack only down to about the threshold. Timing each swap
    # costs 3 to 13 ms, which the first pass with most of the cells would
    # turn into minutes.
    set passes {
        200 all
        120 each
        80  each
        50  each
        30  each
    }
    set swapped [dict create]
    set pass_log {}
    foreach {threshold mode} $passes {
        set pass_start [clock milliseconds]
        set ranked {}
        foreach entry $candidates {
            set inst [lindex $entry 0]
            if {[dict exists $swapped $inst]} {
                continue
            }
            set slack [setup_slack $inst]
            if {$slack >= $threshold} {
                lappend ranked [list $slack $entry]
            }
        }
        set pass {}
        set tried 0
        foreach item [lsort -real -decreasing -index 0 $ranked] {
            lassign [lindex $item 1] inst higher lower
            if {$mode eq "each" && [setup_slack $inst] < $threshold} {
                continue
            }
            incr tried
            if {![$inst swapMaster $higher]} {
                error "vt: [$inst getName] refused [$higher getName]"
            }
            if {$mode eq "each" && [setup_slack $inst] < $target_slack} {
                $inst swapMaster $lower
            } else {
                dict set swapped $inst [lindex $item 1]
                lappend pass $inst
            }
        }

        # Swaps change the load of their drivers and, for flops, the clock
        # net. Swaps of this pass on any path under target_slack go back
        # while a slow scene is under its floor, and after three rounds the
        # whole pass does.
        set undone 0
        for {set round 0} {$round < 4} {incr round} {
            set short 0
            foreach scene {func_slow shift_slow} {
                if {[sta::worst_slack -max -corner $scene] < [dict get $floor $scene setup]} {
                    set short 1
                }
            }
            if {!$short} {
                break
            }
            set offenders {}
            foreach inst $pass {
                if {$round == 3 || [setup_slack $inst] < $target_slack} {
                    lappend offenders $inst
                }
            }
            if {![llength $offenders]} {
                break
            }
            foreach inst $offenders {
                $inst swapMaster [lindex [dict get $swapped $inst] 2]
                dict unset swapped $inst
            }
            set kept {}
            foreach inst $pass {
                if {[dict exists $swapped $inst]} {
                    lappend kept $inst
                }
            }
            set pass $kept
            incr undone [llength $offenders]
        }
        set seconds [expr {([clock milliseconds] - $pass_start) / 1000.0}]
        lappend pass_log [list $threshold [llength $ranked] $tried [llength $pass] $undone \
            [sta::worst_slack -max -corner func_slow] [sta::worst_slack -max -corner shift_slow] $seconds]
        puts [format "vt: pass %3d ps, %5d ranked, %5d tried, %5d kept, %3d undone, WNS %.1f / %.1f ps, %.1f s" \
            {*}[lindex $pass_log end]]
    }

    # Hold
    # Slower cells only lengthen data paths, but a flop's clock pin load
    # moves its leaf's arrival by a little. Swaps at failing pins go back.
    set undone_hold 0
    for {set round 0} {$round < 3} {incr round} {
        set short 0
        foreach scene $::scenes {
            if {[sta::worst_slack -min -corner $scene] < [dict get $floor $scene hold]} {
                set short 1
            }
        }
        if {!$short} {
            break
        }
        set offenders {}
        dict for {inst entry} $swapped {
            if {[hold_slack $inst] < $::hold_margin} {
                lappend offenders $inst
            }
        }
        if {![llength $offenders]} {
            break
        }
        foreach inst $offenders {
            puts "vt: [$inst getName] back to [[lindex [dict get $swapped $inst] 2] getName] for hold"
            $inst swapMaster [lindex [dict get $swapped $inst] 2]
            dict unset swapped $inst
        }
        incr undone_hold [llength $offenders]
    }

    # Limits
    # A weaker driver can push a slew or a load past its limit. The driver
    # of every pin over a limit goes back if it was swapped.
    set undone_limits 0
    for {set round 0} {$round < 3} {incr round} {
        set limits [limit_violations $results/limits.rpt]
        if {$limits <= $limits_before} {
            break
        }
        set offenders [dict create]
        set file [open $results/limits.rpt]
        foreach line [split [read $file] \n] {
            if {![string match "*(VIOLATED)*" $line]} {
                continue
            }
            set pin [sta::find_pin [lindex $line 0]]
            if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL"} {
                continue
            }
            set pins [[$pin net] pin_iterator]
            while {[$pins has_next]} {
                set net_pin [$pins next]
                if {[$net_pin is_driver] && ![$net_pin is_top_level_port]} {
                    set inst [sta::sta_to_db_inst [$net_pin instance]]
                    if {[dict exists $swapped $inst]} {
                        dict set offenders $inst 1
                    }
                }
            }
            $pins finish
        }
        close $file
        dict for {inst value} $offenders {
            puts "vt: [$inst getName] back to [[lindex [dict get $swapped $inst] 2] getName] for a limit"
            $inst swapMaster [lindex [dict get $swapped $inst] 2]
            dict unset swapped $inst
        }
        incr undone_limits [dict size $offenders]
    }

    # Check
    set wns_after   [scene_wns]
    set leakage_after  [leakage func_slow]
    set limits      [limit_violations $results/limits.rpt]
    set failures {}
    foreach scene $::scenes {wns hold} $wns_after {
        if {$scene in {func_slow shift_slow} && $wns < [dict get $floor $scene setup]} {
            lappend failures [format "%s setup WNS %.1f ps" $scene $wns]
        }
        if {$hold < [dict get $floor $scene hold]} {
            lappend failures [format "%s hold WNS %.1f ps" $scene $hold]
        }
    }
    if {$limits > $limits_before} {
        lappend failures "$limits pins over a limit"
    }
    check_placement

    # Results
    write_db  $results/mcif.odb
    write_def $results/mcif.def

    set counts [dict create "L to R" 0 "SL to L" 0]
    set kinds  [dict create]
    dict for {inst entry} $swapped {
        lassign $entry - - lower flavour
        set step "$flavour to [dict get $steps $flavour]"
        dict incr counts $step
        set kind [$lower getName]
        regexp {^(.+?)x[0-9p]+[a-z]*_} $kind -> kind
        dict incr kinds [list $step $kind]
    }
    set lines [list [format "%-10s %-12s %7s" step kind cells]]
    foreach key [lsort [dict keys $kinds]] {
        lappend lines [format "%-10s %-12s %7d" {*}$key [dict get $kinds $key]]
    }
    set file [open $results/vt_kinds.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]

    set file [open $results/vt_passes.rpt w]
    puts $file "Passes from the largest slack down, slack in ps"
    puts $file [format "%-10s %7s %7s %7s %7s %10s %10s %8s" threshold ranked tried kept undone \
        "func SS" "shift SS" seconds]
    foreach entry $pass_log {
        puts $file [format "%-10s %7d %7d %7d %7d %10.1f %10.1f %8.1f" {*}$entry]
    }
    close $file

    set rows [list \
        "target setup slack (ps)"        [format "%.1f" $target_slack] \
        "cells swapped L to R"           [dict get $counts "L to R"] \
        "cells swapped SL to L"          [dict get $counts "SL to L"] \
        "swaps undone for hold"          $undone_hold \
        "swaps undone for limits"        $undone_limits \
        "" [format "%10s %10s" before after] \
        "leakage SS, cells (mW)"         [format "%10.4f %10.4f" [lindex $leakage_before 0] [lindex $leakage_after 0]] \
        "leakage SS, SRAMs (mW)"         [format "%10.4f %10.4f" [lindex $leakage_before 1] [lindex $leakage_after 1]] \
        "leakage SS, total (mW)"         [format "%10.4f %10.4f" [tcl::mathop::+ {*}$leakage_before] \
                                              [tcl::mathop::+ {*}$leakage_after]]]
    foreach scene $::scenes {wns hold} $wns_before {wns_new hold_new} $wns_after {
        lappend rows "setup WNS $scene (ps)" [format "%10.1f %10.1f" $wns $wns_new]
    }
    foreach scene $::scenes {wns hold} $wns_before {wns_new hold_new} $wns_after {
        lappend rows "hold WNS $scene (ps)" [format "%10.1f %10.1f" $hold $hold_new]
    }
    lappend rows \
        "pins over a limit"              [format "%10d %10d" $limits_before $limits] \
        "run time (s)"                   [expr {[clock seconds] - $start}]
    write_report $results/vt.rpt $rows

    if {[llength $failures]} {
        error "vt: [join $failures {, }]"
    }
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# Run as a stage when no other stage has sourced the flow, as make does with
# INPUT, RESULTS, SDC and SHIFT_SDC
if {![info exists ::flow_dir]} {
    set flow_dir [file dirname [info script]]
    source $flow_dir/settings.tcl
    source $flow_dir/backend.tcl
    set results $::env(RESULTS)
    apply_variant

    vt_recover $::env(INPUT) $results
}
