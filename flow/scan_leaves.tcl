# ============================================================================
# scan_leaves.tcl : scan chains stitched again by clock leaf
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------------
# Flops and cells
# ----------------------------------------------------------------------------

# Spare flops stay out of the chains
proc chain_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]
            && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc flop_clock {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# Scan inputs, latch inputs and scan outputs that a net reaches through
# buffers and inverters, each with the inversions on the way
proc scan_links {net {depth 0}} {
    set links {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            lappend links [list port [$bterm getName] 0]
        }
    }
    if {$depth > 32} {
        return $links
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend links [list flop $inst 0]
        } elseif {$pin eq "D" && [regexp {^(DLL|DHL)} $master]} {
            lappend links [list latch $inst 0]
        } elseif {$pin eq "A" && [is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set flip [is_inverter $inst]
            foreach link [scan_links $output [expr {$depth + 1}]] {
                lassign $link kind target parity
                lappend links [list $kind $target [expr {$parity ^ $flip}]]
            }
        }
    }
    return $links
}

# Each chain from its scan input to its scan output as {flops latches
# inversions}, a latch given with the number of flops before it. Every
# chained flop must be met exactly once.
proc scan_trace {} {
    set block [ord::get_db_block]
    set seen [dict create]
    set chains {}
    for {set i 0} {$i < $::scan_chains} {incr i} {
        set bterm [$block findBTerm "$::scan_in_port\[$i\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan: $::scan_in_port\[$i\] is missing or open"
        }
        set net [$bterm getNet]
        set flops {}
        set latches {}
        set inversions 0
        while {1} {
            set where [expr {[llength $flops] ? [[lindex $flops end] getName] : "$::scan_in_port\[$i\]"}]
            set links [scan_links $net]
            if {[llength $links] == 0} {
                error "scan: chain $i is open after $where"
            }
            if {[llength $links] > 1} {
                error "scan: chain $i forks after $where"
            }
            lassign [lindex $links 0] kind target flip
            incr inversions $flip
            if {$kind eq "port"} {
                if {$target ne "$::scan_out_port\[$i\]"} {
                    error "scan: chain $i ends at $target"
                }
                break
            }
            set name [$target getName]
            if {[dict exists $seen $name]} {
                error "scan: chain $i meets $name a second time"
            }
            dict set seen $name $i
            if {$kind eq "latch"} {
                lappend latches [list $target [llength $flops]]
                set net [[$target findITerm Q] getNet]
            } else {
                lappend flops $target
                incr inversions
                set net [[$target findITerm QN] getNet]
            }
            if {$net eq "NULL"} {
                error "scan: chain $i stops at the open output of $name"
            }
        }
        lappend chains [list $flops $latches $inversions]
    }

    set chained 0
    foreach inst [chain_flops] {
        if {![dict exists $seen [$inst getName]]} {
            error "scan: [$inst getName] is in no chain"
        }
        incr chained
    }
    set found 0
    foreach chain $chains {
        incr found [llength [lindex $chain 0]]
    }
    if {$found != $chained} {
        error "scan: the chains hold [expr {$found - $chained}] flops that are not to be chained"
    }
    return $chains
}

# Hops between consecutive flops on different clock nets, and the length of
# all hops, port ends aside
proc scan_hops {chains} {
    set cross 0
    set wire 0
    foreach chain $chains {
        set previous ""
        foreach inst [lindex $chain 0] {
            if {$previous ne ""} {
                if {[flop_clock $previous] ne [flop_clock $inst]} {
                    incr cross
                }
                incr wire [scan_distance [scan_center $previous] [scan_center $inst]]
            }
            set previous $inst
        }
    }
    return [list $cross $wire]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Nearest neighbour from the entry point, then 2-opt with the entry fixed
# and the exit free
proc leaf_path {flops entry} {
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[scan_center $inst]]
    }
    set path [list [list "" {*}$entry]]
    set here $entry
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set k 0
        foreach point $left {
            set d [scan_distance $here [lrange $point 1 2]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $k
                set best_distance $d
            }
            incr k
        }
        set point [lindex $left $best]
        lappend path $point
        set left [lreplace $left $best $best]
        set here [lrange $point 1 2]
    }

    set xs {}
    set ys {}
    foreach point $path {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set last [expr {[llength $path] - 1}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            set ax [lindex $xs [expr {$i - 1}]]
            set ay [lindex $ys [expr {$i - 1}]]
            set bx [lindex $xs $i]
            set by [lindex $ys $i]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set gain [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
                if {$j < $last} {
                    set dx [lindex $xs [expr {$j + 1}]]
                    set dy [lindex $ys [expr {$j + 1}]]
                    set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
                }
                if {$gain > 0} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set bx [lindex $xs $i]
                    set by [lindex $ys $i]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }

    set order {}
    foreach point [lrange $path 1 end] {
        lappend order [lindex $point 0]
    }
    return $order
}

# The flops of one clock net follow each other. The nets run north through
# the west half of the stripe and back south through the east half, by the
# centre of their flops, and the flops of each net take a short path from
# where the chain enters.
proc leaf_order {flops entry} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[flop_clock $inst] getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach inst $members {
            lassign [scan_center $inst] fx fy
            incr x $fx
            incr y $fy
        }
        set count [llength $members]
        lappend groups [list $members [expr {$x / $count}] [expr {$y / $count}]]
    }
    set groups [lsort -integer -index 1 $groups]
    set half [expr {([llength $groups] + 1) / 2}]
    set west [lsort -integer -index 2 [lrange $groups 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $groups $half end]]

    set order {}
    foreach group [concat $west $east] {
        set path [leaf_path [lindex $group 0] $entry]
        lappend order {*}$path
        set entry [scan_center [lindex $path end]]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

# Nets left without a load lose their buffer or inverter, back up the path
# until a net with a load, a kept net or another driver is met. A flop keeps
# its output net unless it is the dedicated scan net of the first stitch.
proc remove_dead {net_names kept} {
    set block [ord::get_db_block]
    set cells 0
    set nets 0
    while {[llength $net_names]} {
        set name [lindex $net_names 0]
        set net_names [lrange $net_names 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || $name in $kept || [net_loads $net] > 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            incr nets
            continue
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr cells
            incr nets
            if {$input ne "NULL"} {
                lappend net_names [$input getName]
            }
        } elseif {$name eq "[$inst getName]_scan"} {
            odb::dbNet_destroy $net
            incr nets
        }
    }
    return [list $cells $nets]
}

# ----------------------------------------------------------------------------
# Port ends
# ----------------------------------------------------------------------------

# A chain starts behind the cell that stands at its scan input pin. The pin
# keeps that cell, as sign-off wants a cell at every switching input.
proc chain_head {port_name} {
    set net [port_net $port_name]
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return $net
}

# A chain ends on the input of the buffer that drives its scan output, or on
# the port itself
proc chain_end {port_name} {
    set driver [net_driver [port_net $port_name]]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        return [[$driver getInst] findITerm A]
    }
    return [[ord::get_db_block] findBTerm $port_name]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_restitch {record} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array unset ::clock_roots

    # Chains as they stand
    lassign [scan_hops [scan_trace]] cross_before wire_before

    # Flops by clock domain
    set domains [dict create]
    foreach inst [chain_flops] {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
    foreach domain [dict keys $domains] {
        if {$domain ni [list $::scan_main_domain $::scan_mixed_domain]} {
            error "scan: flops on $domain, which the chain plan does not name"
        }
    }
    set mixed [dict get $domains $::scan_mixed_domain]
    set main  [dict get $domains $::scan_main_domain]

    # Chain lengths within one flop of each other
    set total [expr {[llength $mixed] + [llength $main]}]
    set lengths {}
    for {set k 0} {$k < $::scan_chains} {incr k} {
        lappend lengths [expr {($k + 1) * $total / $::scan_chains - $k * $total / $::scan_chains}]
    }
    if {[lindex $lengths 0] <= [llength $mixed]} {
        error "scan: the $::scan_mixed_domain domain holds a whole chain or more"
    }

    # clk_pix flops west to east, one clock net after the other. Stripes cut
    # a net only where a chain is full.
    set leaves [dict create]
    foreach inst $main {
        dict lappend leaves [[flop_clock $inst] getName] [list $inst [lindex [scan_center $inst] 0]]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 1]
        }
        lappend groups [list [lsort -integer -index 1 $members] [expr {$sum / [llength $members]}]]
    }
    set sorted {}
    set xs {}
    foreach group [lsort -integer -index 1 $groups] {
        foreach member [lindex $group 0] {
            lappend sorted [lindex $member 0]
            lappend xs [lindex $group 1]
        }
    }
    set mixed_x 0
    foreach inst $mixed {
        incr mixed_x [lindex [scan_center $inst] 0]
    }
    set mixed_x [expr {$mixed_x / [llength $mixed]}]

    # The mixed chain takes the stripe whose middle lies nearest the clk_reg
    # flops
    set best ""
    for {set m 0} {$m < $::scan_chains} {incr m} {
        set first 0
        for {set k 0} {$k < $m} {incr k} {
            incr first [lindex $lengths $k]
        }
        set count [expr {[lindex $lengths $m] - [llength $mixed]}]
        set distance [expr {abs([lindex $xs [expr {$first + $count / 2}]] - $mixed_x)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set mixed_stripe $m
        }
    }

    set stripes {}
    set first 0
    for {set k 0} {$k < $::scan_chains} {incr k} {
        set count [lindex $lengths $k]
        set members {}
        if {$k == $mixed_stripe} {
            incr count [expr {-[llength $mixed]}]
            set members $mixed
        }
        set stripe [lrange $sorted $first [expr {$first + $count - 1}]]
        incr first $count
        set sum 0
        foreach inst [concat $members $stripe] {
            incr sum [[$inst getBBox] xMin]
        }
        lappend stripes [list [expr {$sum / [llength [concat $members $stripe]]}] $members $stripe]
    }

    # Chains pair with the scan pins from west to east
    set ports {}
    for {set i 0} {$i < $::scan_chains} {incr i} {
        set bterm [$block findBTerm "$::scan_in_port\[$i\]"]
        lappend ports [list $i [[$bterm getBBox] xMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    set stripes [lsort -integer -index 0 $stripes]

    # New order, from the scan input pin
    set plans [dict create]
    foreach stripe $stripes port $ports {
        lassign $stripe mean_x members flops
        set i [lindex $port 0]
        set entry [scan_center [$block findBTerm "$::scan_in_port\[$i\]"]]
        set parts {}
        if {[llength $members]} {
            set order [move_end [leaf_order $members $entry]]
            lappend parts [list $::scan_mixed_domain $order]
            set entry [scan_center [lindex $order end]]
        }
        lappend parts [list $::scan_main_domain [move_end [leaf_order $flops $entry]]]
        dict set plans $i $parts
    }

    # Old chains down to the port cells. The SI pins, the ends and the latches
    # are taken off first, then whatever drove only them. The tree builder
    # can give the old latch a leaf buffer of its own, which goes with it.
    set heads [dict create]
    set ends [dict create]
    set stale {}
    dict for {i parts} $plans {
        dict set heads $i [chain_head "$::scan_in_port\[$i\]"]
        set end [chain_end "$::scan_out_port\[$i\]"]
        dict set ends $i $end
        if {[$end getNet] ne "NULL"} {
            lappend stale [[$end getNet] getName]
            $end disconnect
        }
    }
    foreach inst [concat $mixed $main] {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            lappend stale [[$pin getNet] getName]
            $pin disconnect
        }
    }
    set latches 0
    foreach inst [$block getInsts] {
        if {[string match "${::scan_lockup_prefix}*" [$inst getName]]
            && [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]} {
            foreach pin {D Q CLK} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    lappend stale [$net getName]
                }
            }
            odb::dbInst_destroy $inst
            incr latches
        }
    }
    set kept {}
    foreach net [dict values $heads] {
        lappend kept [$net getName]
    }
    lassign [remove_dead [lsort -unique $stale] $kept] dead_cells dead_nets
    puts "scan: removed $latches old lockup latches, $dead_cells buffers and inverters and $dead_nets nets"

    # New chains
    dict for {i parts} $plans {
        set net [dict get $heads $i]
        set last ""
        foreach part $parts {
            lassign $part domain order
            if {$last ne ""} {
                set net [lockup_latch "${::scan_lockup_prefix}$i" $last]
            }
            foreach inst $order {
                [$inst findITerm SI] connect $net
                set net [output_net $inst]
                set last $inst
            }
        }
        [dict get $ends $i] connect $net
    }

    # Check against the plan
    set chains [scan_trace]
    set traced [dict create]
    for {set i 0} {$i < $::scan_chains} {incr i} {
        dict set traced $i [lindex $chains $i]
    }
    dict for {i parts} $plans {
        lassign [dict get $traced $i] flops latches inversions
        set planned {}
        set described {}
        foreach part $parts {
            lappend planned {*}[lindex $part 1]
            lappend described "[llength [lindex $part 1]] flops on [lindex $part 0]"
        }
        if {$flops ne $planned} {
            error "scan: chain $i does not follow its planned order"
        }
        set latch_after [expr {[llength $parts] > 1 ? [llength [lindex $parts 0 1]] : ""}]
        if {[llength $latches] != [llength $parts] - 1
            || ([llength $latches] && [lindex $latches 0 1] != $latch_after)} {
            error "scan: chain $i has its lockup latch out of place"
        }
        puts "scan: chain $i, [llength $flops] flops, [join $described { then }], $inversions inversions"
    }

    lassign [scan_hops $chains] cross_after wire_after
    puts [format "scan: hops across clock nets %d before, %d after" $cross_before $cross_after]
    puts [format "scan: scan wire %.0f um before, %.0f um after" \
        [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]

    set file [open $record w]
    puts $file "chain\tdomain\tposition\tinstance"
    foreach i [lsort -integer [dict keys $plans]] {
        set position 0
        set parts [dict get $plans $i]
        foreach part $parts {
            lassign $part domain order
            foreach inst $order {
                puts $file "$i\t$domain\t$position\t[$inst getName]"
                incr position
            }
        }
    }
    close $file

    # The new lockup latches stand on their launching flops. Both are locked
    # with the clock sinks before the repairs, so they are legalized here.
    detailed_placement
}
