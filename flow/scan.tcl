# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Each DFFHQNxN becomes the SDFHxN of the same threshold voltage. Both have
# only QN, so the function is kept and the chains invert at every flop. The
# masters differ in their pins, so the flop is made again under its own name.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $::scan_enable] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
            set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
            if {$scan_master eq "NULL"} {
                error "scan: no SDFH$size for [$inst getName]"
            }
            set name [$inst getName]
            set nets {}
            foreach pin {CLK D QN} {
                lappend nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $scan_master $name]
            foreach {pin net} $nets {
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            [$inst findITerm SE] connect $enable_net
            incr swapped
        } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            error "scan: $master_name of [$inst getName] has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped to scan flops"

    # Clock gates that synthesis inferred come with their test enable tied
    # low, so in shift the flops behind them would hold still. Every gate's
    # SE goes to scan_en, and a tie cell left without a load goes.
    set gated 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_pin [$inst findITerm SE]
        set test_net [$test_pin getNet]
        if {$test_net eq $enable_net} {
            continue
        }
        if {$test_net ne "NULL"} {
            foreach driver [$test_net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend ties [$driver getInst]
                }
            }
        }
        $test_pin disconnect
        $test_pin connect $enable_net
        incr gated
    }
    foreach tie [lsort -unique $ties] {
        set loads 0
        set tie_nets {}
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                lappend tie_nets $net
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $tie
            foreach net $tie_nets {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "scan: $gated clock gates given scan_en as test enable"
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------

# Follows the clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    set path {}
    while {1} {
        if {$net eq "NULL"} {
            error "scan: [[$iterm getInst] getName] has an open clock"
        }
        set name [$net getName]
        if {[info exists ::clock_roots($name)]} {
            set root $::clock_roots($name)
            break
        }
        lappend path $name
        set root ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} {
            break
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL" || [llength $path] > 64} {
            error "scan: no clock port found behind net $name"
        }
        set gate [$driver getInst]
        set inputs {}
        foreach term [$gate getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs $term
            }
        }
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set inputs [list [$gate findITerm CLK]]
        }
        if {[llength $inputs] != 1} {
            error "scan: clock net $name is driven by [$gate getName], which is no buffer or gate"
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach name $path {
        set ::clock_roots($name) $root
    }
    return $root
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain runs north through the west half of its stripe and back south
# through the east half, in bands that alternate direction, so that both
# ends lie near the south edge with the scan pins.
proc chain_order {flops} {
    set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set located {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set west [lrange $located 0 [expr {$half - 1}]]
    set east [lrange $located $half end]

    set order {}
    foreach side {west east} direction {1 -1} {
        set keyed {}
        foreach entry [set $side] {
            lassign $entry inst x y
            set row [expr {$direction * ($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs come out of synthesis tied low, through a buffer or not.
# The chain end takes the buffer's input, or the port itself, and ties left
# without a load are removed.
proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set port_net [port_net $port_name]
    set driver "NULL"
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    set tie_net $port_net
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input connect $net
    } else {
        $bterm disconnect
        $bterm connect $net
    }
    if {$tie_net eq "NULL"} {
        return
    }
    set loads 0
    set ties {}
    foreach term [$tie_net getITerms] {
        if {[$term isOutputSignal]} {
            lappend ties [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie $ties {
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $tie_net
    }
}

# The lockup latch between the clk_reg and clk_pix parts of the mixed chain.
# It is transparent while its clock is low and takes the clock net of the
# last clk_reg flop, so it holds that flop's output through the high phase
# and passes it on the falling edge, half a period before the clk_pix flop
# after it samples.
proc lockup_latch {name launch} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_lockup_cell]
    if {$master eq "NULL"} {
        error "scan: no cell $::scan_lockup_cell"
    }
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect [output_net $launch]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    set box [$launch getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    return $net
}

# No chain may end on a synchronizer's first stage, and none may feed the
# lockup latch, which is live in the functional mode: the last flop that no
# pattern bars moves to the end.
proc move_end {order} {
    for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
        set name [[lindex $order $end] getName]
        set barred 0
        foreach pattern $::scan_no_end {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            break
        }
    }
    set last_flop [lindex $order $end]
    return [concat [lreplace $order $end $end] [list $last_flop]]
}

proc scan_stitch {record} {
    set block [ord::get_db_block]

    # Flops by clock domain
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_root [$inst findITerm CLK]] $inst
        }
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

    # clk_pix flops west to east
    set located {}
    foreach inst $main {
        set box [$inst getBBox]
        lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set sorted {}
    set xs {}
    foreach entry [lsort -integer -index 1 $located] {
        lappend sorted [lindex $entry 0]
        lappend xs [lindex $entry 1]
    }
    set mixed_x 0
    foreach inst $mixed {
        set box [$inst getBBox]
        incr mixed_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set mixed_x [expr {$mixed_x / [llength $mixed]}]

    # The mixed chain takes the clk_pix stripe whose middle lies nearest to
    # the clk_reg flops, so that the crossing is short.
    set best ""
    for {set m 0} {$m < $::scan_chains} {incr m} {
        set first 0
        for {set k 0} {$k < $m} {incr k} {
            incr first [lindex $lengths $k]
        }
        set count [expr {[lindex $lengths $m] - [llength $mixed]}]
        set middle [lindex $xs [expr {$first + $count / 2}]]
        set distance [expr {abs($middle - $mixed_x)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set mixed_stripe $m
        }
    }

    set chains {}
    set first 0
    for {set k 0} {$k < $::scan_chains} {incr k} {
        set count [lindex $lengths $k]
        if {$k == $mixed_stripe} {
            incr count [expr {-[llength $mixed]}]
        }
        set stripe [lrange $sorted $first [expr {$first + $count - 1}]]
        incr first $count
        set order [move_end [chain_order $stripe]]
        set parts [list [list $::scan_main_domain $order]]
        if {$k == $mixed_stripe} {
            set parts [list [list $::scan_mixed_domain [move_end [chain_order $mixed]]] \
                [list $::scan_main_domain $order]]
        }
        set sum 0
        set flops 0
        foreach part $parts {
            foreach inst [lindex $part 1] {
                incr sum [[$inst getBBox] xMin]
                incr flops
            }
        }
        lappend chains [list [expr {$sum / $flops}] $parts]
    }

    # Chains pair with the scan pins from west to east
    set ports {}
    for {set i 0} {$i < $::scan_chains} {incr i} {
        set bterm [$block findBTerm "$::scan_in_port\[$i\]"]
        lappend ports [list $i [[$bterm getBBox] xMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    set chains [lsort -integer -index 0 $chains]

    set file [open $record w]
    puts $file "chain\tdomain\tposition\tinstance"
    foreach chain $chains port $ports {
        lassign $chain center parts
        set i [lindex $port 0]
        set net [port_net "$::scan_in_port\[$i\]"]
        set position 0
        set last ""
        set described {}
        foreach part $parts {
            lassign $part domain order
            if {$last ne ""} {
                set latch_name "${::scan_lockup_prefix}$i"
                set net [lockup_latch $latch_name $last]
                lappend described "lockup latch $latch_name"
            }
            foreach inst $order {
                [$inst findITerm SI] connect $net
                set net [output_net $inst]
                puts $file "$i\t$domain\t$position\t[$inst getName]"
                incr position
                set last $inst
            }
            lappend described "[llength $order] flops on $domain"
        }
        drive_port "$::scan_out_port\[$i\]" $net
        puts "scan: chain $i, $position flops: [join $described {, }]"
    }
    close $file
}
