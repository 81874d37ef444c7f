# ============================================================================
# pdn.tcl : power grid and bump landings
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M6 and M8 both run east-west. Each M6 strap is centred in a gap between M8
# straps, so that the M5 to M8 via stacks never land on an M6 strap of the
# other net. M7 then holds only the via landings. The offsets place strap
# centre lines, so the gap centres lie a quarter M8 pitch past the first M8
# strap. Taken from strap edges, the ground M6 straps lay under power M8
# straps and no power stack reached the core.
set m8_offset 1.0
set m6_offset [expr {$m8_offset + $m8_pitch / 4.0}]

add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 2.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells [list $sram_line $sram_vector] \
    -halo [list 0.5 0.5 0.5 0.5]

add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $sram_m5_pitch -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_max_rows

pdngen

# Core stacks per net
# A net whose core straps reach M8 only through a macro grid still passes
# the connectivity check, so the M7 to M8 vias outside the macros are counted.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

foreach net_name [list $power_net $ground_net] {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getTopLayer] getName] ne "M8"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach macro $macro_boxes {
                lassign $macro x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr count
            }
        }
    }
    set core_stacks($net_name) $count
    puts "power grid: $count M7 to M8 vias of $net_name outside the macros"
}

# The counts can differ by a fifth where the core M5 straps of the two nets
# fall differently beside the macros, so only a net with under half is
# rejected.
set fewer [expr {min($core_stacks($power_net), $core_stacks($ground_net))}]
set more  [expr {max($core_stacks($power_net), $core_stacks($ground_net))}]
if {$fewer < $more / 2.0} {
    error "power grid: the core straps of one supply barely reach M8\
        ($power_net $core_stacks($power_net), $ground_net $core_stacks($ground_net))"
}

# ----------------------------------------------------------------------------
# Bump landings
# ----------------------------------------------------------------------------

# Each supply gets block pins on its M9 straps under the chip's bump pads,
# and the same landings as sample points for the IR-drop sources.
set m9 [$tech findLayer M9]
set half_pad [expr {$bump_size / 2.0}]
set sources [dict create]

foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]

    lassign $bump_origin($net_name) origin_x origin_y
    set points {}
    for {set center_x $origin_x} {$center_x < $die_width} {set center_x [expr {$center_x + $bump_pitch}]} {
        for {set center_y $origin_y} {$center_y < $die_height} {set center_y [expr {$center_y + $bump_pitch}]} {
            set pad_x1 [expr {round(($center_x - $half_pad) * $dbu)}]
            set pad_x2 [expr {round(($center_x + $half_pad) * $dbu)}]
            set pad_y1 [expr {round(($center_y - $half_pad) * $dbu)}]
            set pad_y2 [expr {round(($center_y + $half_pad) * $dbu)}]
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                if {$x1 < $pad_x1 || $x2 > $pad_x2} {
                    continue
                }
                set y1 [expr {max($y1, $pad_y1)}]
                set y2 [expr {min($y2, $pad_y2)}]
                if {$y2 - $y1 < $bump_sample * $dbu} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
                $bpin setPlacementStatus FIRM

                set strap_x [expr {($x1 + $x2) / 2.0 / $dbu}]
                for {set y [expr {$y1 + $bump_sample * $dbu / 2.0}]} {$y < $y2} {set y [expr {$y + $bump_sample * $dbu}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y / $dbu}]]
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "power grid: no bump lands on an M9 strap of $net_name"
    }
    dict set sources $net_name $points
}

# Sources for the IR-drop analysis of the sign-off configuration
set file [open $::env(RESULTS)/mcif.sources.toml w]
puts $file "# M9 landings of the bump pads, $bump_size um square at $bump_pitch um per rail"
puts $file "\[power\]"
dict for {net_name points} $sources {
    puts $file "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $file
