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

proc scan_stitch {record} {
    set block [ord::get_db_block]

    # Flops by clock domain
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_root [$inst findITerm CLK]] $inst
        }
    }

    # Every domain gets a chain, and each further chain goes to the domain
    # whose chains are longest at that point.
    set counts [dict create]
    dict for {domain flops} $domains {
        dict set counts $domain 1
    }
    if {[dict size $counts] > $::scan_chains} {
        error "scan: [dict size $counts] clock domains for $::scan_chains chains"
    }
    for {set spare [expr {$::scan_chains - [dict size $counts]}]} {$spare > 0} {incr spare -1} {
        set longest ""
        set length 0
        dict for {domain flops} $domains {
            set each [expr {double([llength $flops]) / [dict get $counts $domain]}]
            if {$each > $length} {
                set longest $domain
                set length $each
            }
        }
        dict incr counts $longest
    }

    # Stripes of equal flop count across each domain, west to east
    set chains {}
    dict for {domain flops} $domains {
        set located {}
        foreach inst $flops {
            lappend located [list $inst [[$inst getBBox] xMin]]
        }
        set sorted {}
        foreach entry [lsort -integer -index 1 $located] {
            lappend sorted [lindex $entry 0]
        }
        set count [dict get $counts $domain]
        set total [llength $sorted]
        for {set k 0} {$k < $count} {incr k} {
            set first [expr {$k * $total / $count}]
            set last  [expr {($k + 1) * $total / $count - 1}]
            set order [chain_order [lrange $sorted $first $last]]

            # The chain must not end on a synchronizer's first stage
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
            set order [concat [lreplace $order $end $end] [list $last_flop]]

            set sum 0
            foreach inst $order {
                incr sum [[$inst getBBox] xMin]
            }
            lappend chains [list [expr {$sum / [llength $order]}] $domain $order]
        }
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
        lassign $chain center domain order
        set i [lindex $port 0]
        set net [port_net "$::scan_in_port\[$i\]"]
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
            puts $file "$i\t$domain\t$position\t[$inst getName]"
            incr position
        }
        drive_port "$::scan_out_port\[$i\]" $net
        puts "scan: chain $i on $domain, [llength $order] flops"
    }
    close $file
}
