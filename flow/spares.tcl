# ============================================================================
# spares.tcl : spare cell islands for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The settings are global, since a stage may source this file from a proc.
# Cells of one island as kind, master and row (0 below, 1 above). The LVT
# libraries hold no multiplexer, so the AO22 stands in for one, with the
# island's inverter on its select.
set ::spare_island {
    tie0   TIELOx1_ASAP7_75t_L  0
    flop   SDFHx1_ASAP7_75t_L   0
    tie1   TIELOx1_ASAP7_75t_L  0
    mux    AO22x1_ASAP7_75t_L   0
    inv    INVx1_ASAP7_75t_L    0
    buf    BUFx2_ASAP7_75t_L    0
    nand2  NAND2x1_ASAP7_75t_L  1
    nor2   NOR2x1_ASAP7_75t_L   1
    tie2   TIELOx1_ASAP7_75t_L  1
    aoi21  AOI21x1_ASAP7_75t_L  1
    aoi22  AOI22x1_ASAP7_75t_L  1
    tie3   TIELOx1_ASAP7_75t_L  1
    oai21  OAI21x1_ASAP7_75t_L  1
    oai22  OAI22x1_ASAP7_75t_L  1
}
set ::spare_prefix     spare_
set ::spare_tie_fanout 8

# The flops of islands in this region are clocked by clk_reg
set ::spare_register_region register_block

# Every logic cell must lie within 25 um of an island cell, centre to
# centre. Islands are planned for 23 um from the line through their cell
# centres to the sampled row points, which leaves 2 um for the sampling
# and the gaps between the centres.
set ::spare_limit      25.0
set ::spare_reach      23.0
set ::spare_grid       4.32
set ::spare_sample_x   2.16
set ::spare_sample_y   1.08
set ::spare_row_margin 2.16
set ::spare_square     5.0

# ----------------------------------------------------------------------------
# Floorplan objects
# ----------------------------------------------------------------------------

# Row pieces by y, as {x1 x2 orient}, and the fixed cells (taps) by y
proc spare_rows {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

proc spare_fixed_cells {} {
    set fixed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $fixed
}

# Boxes that no island may touch: macros with their halos, placement
# blockages and the cut-away quarter of the die
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo_x [expr {round($::macro_halo_x * $dbu)}]
    set halo_y [expr {round($::macro_halo_y * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set die [$block getDieArea]
    lappend boxes [list [expr {([$die xMin] + [$die xMax]) / 2}] \
        [expr {([$die yMin] + [$die yMax]) / 2}] [$die xMax] [$die yMax]]
    return $boxes
}

# Region boxes as {name x1 y1 x2 y2}
proc spare_region_boxes {} {
    set boxes {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# ----------------------------------------------------------------------------
# Island footprint
# ----------------------------------------------------------------------------

# Checks an island of the given width with its lower left corner at x y.
# Returns {ok region orient0 orient1}, or {blocked X} with the right edge of
# a tap in the way, or {no}.
proc spare_fits {x y width} {
    set height [expr {2 * $::spare_row_height}]
    set footprint [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set orients {}
    foreach level [list $y [expr {$y + $::spare_row_height}]] {
        set orient ""
        if {[dict exists $::spare_row_pieces $level]} {
            foreach piece [dict get $::spare_row_pieces $level] {
                lassign $piece x1 x2 row_orient
                if {$x - $::spare_margin >= $x1 && $x + $width + $::spare_margin <= $x2} {
                    set orient $row_orient
                }
            }
        }
        if {$orient eq ""} {
            return {no}
        }
        lappend orients $orient
        if {[dict exists $::spare_fixed $level]} {
            foreach cell [dict get $::spare_fixed $level] {
                lassign $cell x1 x2
                if {$x1 < $x + $width && $x < $x2} {
                    return [list blocked $x2]
                }
            }
        }
    }
    foreach box $::spare_keepout_boxes {
        if {[spare_overlaps $footprint $box]} {
            return {no}
        }
    }

    # An island inside a region joins its group, one across an edge is out
    set region ""
    foreach entry $::spare_regions {
        lassign $entry name x1 y1 x2 y2
        if {![spare_overlaps $footprint [list $x1 $y1 $x2 $y2]]} {
            continue
        }
        if {$x < $x1 || $y < $y1 || $x + $width > $x2 || $y + $height > $y2} {
            return {no}
        }
        set region $name
    }
    return [concat ok [list $region] $orients]
}

# ----------------------------------------------------------------------------
# Island sites
# ----------------------------------------------------------------------------

# Squares of the grid that hold a logic cell or a signal pin, widened by
# one square on every side. Rows that hold nothing after global placement
# need no island, and later buffers stand near logic or beside a pin.
proc spare_occupied {} {
    set block [ord::get_db_block]
    set square [expr {round($::spare_square * $::spare_dbu)}]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set occupied [dict create]
    foreach {x y} $points {
        set i [expr {$x / $square}]
        set j [expr {$y / $square}]
        for {set di -1} {$di <= 1} {incr di} {
            for {set dj -1} {$dj <= 1} {incr dj} {
                dict set occupied "[expr {$i + $di}],[expr {$j + $dj}]" 1
            }
        }
    }
    return $occupied
}

# Points of the occupied row area, every spare_sample_x um along every
# fourth row
proc spare_targets {} {
    set step [expr {round($::spare_sample_x * $::spare_dbu)}]
    set every [expr {max(1, round($::spare_sample_y * $::spare_dbu) / $::spare_row_height)}]
    set square [expr {round($::spare_square * $::spare_dbu)}]
    set occupied [spare_occupied]
    set targets {}
    dict for {y pieces} $::spare_row_pieces {
        if {(($y - $::spare_row_origin) / $::spare_row_height) % $every != 0} {
            continue
        }
        set center [expr {$y + $::spare_row_height / 2}]
        foreach piece $pieces {
            lassign $piece x1 x2
            set xs {}
            for {set x $x1} {$x < $x2} {incr x $step} {
                lappend xs $x
            }
            lappend xs $x2
            foreach x $xs {
                if {[dict exists $occupied "[expr {$x / $square}],[expr {$center / $square}]"]} {
                    lappend targets [list $x $center]
                }
            }
        }
    }
    return $targets
}

# Candidate sites on a grid: every spare_grid um along the row pairs that
# start every spare_grid um, plus the last fit of each row piece
proc spare_candidates {width} {
    set step [expr {round($::spare_grid * $::spare_dbu)}]
    set every [expr {max(1, $step / $::spare_row_height)}]
    set site $::spare_site
    set candidates {}
    dict for {y pieces} $::spare_row_pieces {
        if {(($y - $::spare_row_origin) / $::spare_row_height) % $every != 0} {
            continue
        }
        foreach piece $pieces {
            lassign $piece x1 x2
            set low [expr {$x1 + $::spare_margin}]
            set high [expr {$x2 - $::spare_margin - $width}]
            set xs {}
            for {set x $low} {$x <= $high} {incr x $step} {
                lappend xs $x
            }
            lappend xs $high
            foreach x $xs {
                set x [expr {$x1 + ($x - $x1 + $site - 1) / $site * $site}]
                for {set try 0} {$try < 4} {incr try} {
                    set fit [spare_fits $x $y $width]
                    if {[lindex $fit 0] ne "blocked"} {
                        break
                    }
                    set x [expr {$x1 + ([lindex $fit 1] - $x1 + $site - 1) / $site * $site}]
                }
                if {[lindex $fit 0] eq "ok"} {
                    dict set candidates "$x,$y" [concat [list $x $y] [lrange $fit 1 end]]
                }
            }
        }
    }
    return [dict values $candidates]
}

# Row points that each candidate reaches, kept in global arrays for the
# trials of spare_cover. The reach counts from the line through the
# island's cell centres, from first to last.
proc spare_reaches {candidates targets line} {
    global spare_tx spare_ty spare_cx spare_cy spare_reached
    array unset spare_tx
    array unset spare_ty
    array unset spare_cx
    array unset spare_cy
    array unset spare_reached
    lassign $line line_x1 line_x2 line_y
    set reach [expr {$::spare_reach * $::spare_dbu}]
    set reach2 [expr {$reach * $reach}]
    set bucket [expr {round($reach + ($line_x2 - $line_x1) / 2.0) + 1}]

    set cells [dict create]
    set index 0
    foreach target $targets {
        lassign $target x y
        dict lappend cells "[expr {$x / $bucket}],[expr {$y / $bucket}]" $index
        set spare_tx($index) $x
        set spare_ty($index) $y
        incr index
    }

    set c 0
    foreach candidate $candidates {
        lassign $candidate x y
        set x1 [expr {$x + $line_x1}]
        set x2 [expr {$x + $line_x2}]
        set spare_cx($c) [expr {($x1 + $x2) / 2}]
        set spare_cy($c) [expr {$y + $line_y}]
        set bx [expr {$spare_cx($c) / $bucket}]
        set by [expr {$spare_cy($c) / $bucket}]
        set reached {}
        for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
            for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
                if {![dict exists $cells "$i,$j"]} {
                    continue
                }
                foreach t [dict get $cells "$i,$j"] {
                    set dx [expr {max(0, $x1 - $spare_tx($t), $spare_tx($t) - $x2)}]
                    set dy [expr {$spare_ty($t) - $spare_cy($c)}]
                    if {$dx * $dx + $dy * $dy <= $reach2} {
                        lappend reached $t
                    }
                }
            }
        }
        set spare_reached($c) $reached
        incr c
    }
}

# Cover of the row points that starts from the seed candidates. The
# candidate that reaches most uncovered points is added until every point
# is reached, and islands made redundant by others are dropped, the last
# added first.
proc spare_cover {seeds} {
    global spare_tx spare_reached
    set count [array size spare_reached]
    foreach t [array names spare_tx] {
        set covered($t) 0
    }
    set left [array size spare_tx]
    set chosen {}
    foreach seed $seeds {
        lappend chosen $seed
        foreach t $spare_reached($seed) {
            if {!$covered($t)} {
                set covered($t) 1
                incr left -1
            }
        }
    }
    while {$left > 0} {
        set best -1
        set best_gain 0
        for {set c 0} {$c < $count} {incr c} {
            if {[llength $spare_reached($c)] <= $best_gain} {
                continue
            }
            set gain 0
            foreach t $spare_reached($c) {
                if {!$covered($t)} {
                    incr gain
                }
            }
            if {$gain > $best_gain} {
                set best $c
                set best_gain $gain
            }
        }
        if {$best < 0} {
            error "spares: no candidate site reaches the last $left row points"
        }
        lappend chosen $best
        foreach t $spare_reached($best) {
            if {!$covered($t)} {
                set covered($t) 1
                incr left -1
            }
        }
    }

    foreach t [array names spare_tx] {
        set hits($t) 0
    }
    foreach c $chosen {
        foreach t $spare_reached($c) {
            incr hits($t)
        }
    }
    set kept {}
    foreach c [lreverse $chosen] {
        set needed 0
        foreach t $spare_reached($c) {
            if {$hits($t) == 1} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $c
        } else {
            foreach t $spare_reached($c) {
                incr hits($t) -1
            }
        }
    }
    return $kept
}

# Islands start from a hexagonal grid of sqrt(3) times the reach, the
# widest pitch that leaves no gap between three neighbours. The grid's
# offset is tried at twelve phases, and the cover with the fewest islands
# is kept.
proc spare_choose {candidates targets line} {
    global spare_cx spare_cy
    spare_reaches $candidates $targets $line

    set reach [expr {$::spare_reach * $::spare_dbu}]
    set pitch_x [expr {sqrt(3.0) * $reach}]
    set pitch_y [expr {1.5 * $reach}]
    set snap [expr {$::spare_grid * $::spare_dbu}]
    set die [[ord::get_db_block] getDieArea]

    set best {}
    foreach phase_x {0.0 0.25 0.5 0.75} {
        foreach phase_y {0.0 0.333 0.667} {
            set seeds {}
            set y [expr {[$die yMin] + $phase_y * $pitch_y}]
            for {set k 0} {$y < [$die yMax]} {incr k} {
                set x [expr {[$die xMin] + ($phase_x + 0.5 * ($k % 2)) * $pitch_x}]
                for {} {$x < [$die xMax]} {set x [expr {$x + $pitch_x}]} {
                    set nearest -1
                    set nearest_distance $snap
                    foreach c [array names spare_cx] {
                        set distance [expr {hypot($spare_cx($c) - $x, $spare_cy($c) - $y)}]
                        if {$distance < $nearest_distance} {
                            set nearest $c
                            set nearest_distance $distance
                        }
                    }
                    if {$nearest >= 0} {
                        lappend seeds $nearest
                    }
                }
                set y [expr {$y + $pitch_y}]
            }
            set kept [spare_cover $seeds]
            if {$best eq "" || [llength $kept] < [llength $best]} {
                set best $kept
            }
        }
    }

    set sites {}
    foreach c $best {
        lappend sites [lindex $candidates $c]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $sites]]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

proc spare_islands {record} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set start [clock seconds]

    set ::spare_dbu        [$block getDbUnitsPerMicron]
    set ::spare_site       [expr {round($::site_width * $::spare_dbu)}]
    set ::spare_row_height [expr {round($::row_height * $::spare_dbu)}]
    set ::spare_margin     [expr {round($::spare_row_margin * $::spare_dbu)}]
    set ::spare_row_pieces [spare_rows]
    set ::spare_row_origin [tcl::mathfunc::min {*}[dict keys $::spare_row_pieces]]
    set ::spare_fixed      [spare_fixed_cells]
    set ::spare_keepout_boxes [spare_keepouts]
    set ::spare_regions    [spare_region_boxes]

    # Island width, the wider of its two rows, and the span of its cell
    # centres
    set row_widths {0 0}
    set offsets {}
    foreach {kind master_name level} $::spare_island {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set masters($kind) $master
        lappend offsets [expr {[lindex $row_widths $level] + [$master getWidth] / 2}]
        lset row_widths $level [expr {[lindex $row_widths $level] + [$master getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$row_widths]
    set line [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        $::spare_row_height]

    # Tie of each cell. The ties take the cells in island order, every cell
    # whole, up to the fanout limit.
    set ties {}
    foreach {kind master_name level} $::spare_island {
        if {[string match TIE* $master_name]} {
            lappend ties $kind
        }
    }
    set tie 0
    set fanout 0
    foreach {kind master_name level} $::spare_island {
        set count 0
        foreach term [$masters($kind) getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        if {$fanout + $count > $::spare_tie_fanout} {
            incr tie
            set fanout 0
        }
        if {$tie >= [llength $ties]} {
            error "spares: too few ties in an island for a fanout of $::spare_tie_fanout"
        }
        set tie_of($kind) [lindex $ties $tie]
        incr fanout $count
    }

    # Sites
    set targets [spare_targets]
    set candidates [spare_candidates $width]
    puts "spares: [llength $candidates] candidate sites for [llength $targets] row points"
    set sites [spare_choose $candidates $targets $line]

    # Islands, cells abutted from the west end of each row
    set clock_net [[$block findBTerm $::scan_main_domain] getNet]
    set register_clock_net [[$block findBTerm $::scan_mixed_domain] getNet]
    set power  [$block findNet $::power_net]
    set ground [$block findNet $::ground_net]
    set digits [string length [llength $sites]]
    set file [open $record w]
    puts $file "island\tinstance\tmaster\tx_um\ty_um"
    set number 0
    set area 0.0
    set spares 0

    foreach site $sites {
        lassign $site x0 y0 region orient0 orient1
        set island [format %0${digits}d [incr number]]
        set group "NULL"
        if {$region ne ""} {
            set group [lindex [[$block findRegion $region] getGroups] 0]
        }

        # Islands in the register block take clk_reg, whose leaves lie there
        set island_clock $clock_net
        if {$region eq $::spare_register_region} {
            set island_clock $register_clock_net
        }

        set next [list $x0 $x0]
        foreach {kind master_name level} $::spare_island {
            set master $masters($kind)
            set name "$::spare_prefix${island}_$kind"
            set inst [odb::dbInst_create $block $master $name]
            set x [lindex $next $level]
            set y [expr {$y0 + $level * $::spare_row_height}]
            $inst setOrient [expr {$level ? $orient1 : $orient0}]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lset next $level [expr {$x + [$master getWidth]}]
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            set insts($kind) $inst
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
            incr spares
            puts $file [format "%s\t%s\t%s\t%.3f\t%.3f" $island $name $master_name \
                [expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}]]
        }

        foreach kind $ties {
            set net [odb::dbNet_create $block "[$insts($kind) getName]_low"]
            [$insts($kind) getFirstOutput] connect $net
            set tie_nets($kind) $net
        }
        foreach {kind master_name level} $::spare_island {
            foreach iterm [$insts($kind) getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER  { $iterm connect $power }
                    GROUND { $iterm connect $ground }
                    CLOCK  { $iterm connect $island_clock }
                    SIGNAL {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_nets($tie_of($kind))
                        }
                    }
                }
            }
        }

        # The tree builder leaves a dont_touch flop unclocked, so the flops
        # stay open to it. Everything else is kept from the repairs.
        foreach {kind master_name level} $::spare_island {
            if {![string match SDF* $master_name]} {
                $insts($kind) setDoNotTouch 1
            }
        }
        foreach kind $ties {
            $tie_nets($kind) setDoNotTouch 1
        }
    }
    close $file

    # Logic cells against the islands just placed
    set centers {}
    foreach inst [$block getInsts] {
        if {[string match "$::spare_prefix*" [$inst getName]]} {
            set box [$inst getBBox]
            lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set worst [spare_reach_of_cells $centers]

    puts [format "spares: %d islands, %d cells of %d each, %.1f um2" [llength $sites] $spares \
        [expr {[llength $::spare_island] / 3}] [expr {$area / $::spare_dbu / $::spare_dbu}]]
    puts [format "spares: before legalization the farthest logic cell is %.1f um from an island\
        cell, %d beyond %.1f um, %d s" \
        {*}$worst $::spare_limit [expr {[clock seconds] - $start}]]
    return [llength $sites]
}

# Largest distance from a logic cell's centre to the nearest island cell's
# centre, and the number of cells beyond the limit
proc spare_reach_of_cells {centers} {
    set dbu $::spare_dbu
    set bucket [expr {round($::spare_limit * $dbu)}]
    foreach center $centers {
        lassign $center x y
        dict lappend cells "[expr {int($x) / $bucket}],[expr {int($y) / $bucket}]" $center
    }
    set worst 0.0
    set beyond 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match "$::spare_prefix*" $name]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set bx [expr {int($x) / $bucket}]
        set by [expr {int($y) / $bucket}]
        set nearest ""
        for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
            for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
                if {![dict exists $cells "$i,$j"]} {
                    continue
                }
                foreach center [dict get $cells "$i,$j"] {
                    lassign $center cx cy
                    set distance [expr {hypot($cx - $x, $cy - $y)}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest eq "" || $nearest > $bucket} {
            foreach center $centers {
                lassign $center cx cy
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest > $bucket} {
            incr beyond
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return [list [expr {$worst / $dbu}] $beyond]
}
