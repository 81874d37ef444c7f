# ============================================================================
# floorplan.tcl : L-shaped outline, macros, taps, pins and grid
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
set results $::env(RESULTS)
apply_variant
set start [clock seconds]

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mcif

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core in database units. The core keeps the margin on every edge,
# the notch's included, and snaps to whole sites and rows.
set site     [expr {round($site_width * $dbu)}]
set row      [expr {round($row_height * $dbu)}]
set margin   [expr {round($core_margin * $dbu)}]
set die_x    [expr {round($die_width * $dbu)}]
set die_y    [expr {round($die_height * $dbu)}]
set notch_x  [expr {$die_x / 2}]
set notch_y  [expr {$die_y / 2}]

set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$core_x1 + ($die_x - $margin - $core_x1) / $site * $site}]
set core_y2 [expr {$core_y1 + ($die_y - $margin - $core_y1) / $row * $row}]
set core_xn [expr {$core_x1 + ($notch_x - $margin - $core_x1) / $site * $site}]
set core_yn [expr {$core_y1 + ($notch_y - $margin - $core_y1) / $row * $row}]

proc microns {args} {
    set values {}
    foreach value $args {
        lappend values [format %.3f [expr {$value / double($::dbu)}]]
    }
    return $values
}

initialize_floorplan -site $site_name \
    -die_area  [microns 0 0 $die_x 0 $die_x $notch_y $notch_x $notch_y $notch_x $die_y 0 $die_y] \
    -core_area [microns $core_x1 $core_y1 $core_x2 $core_y1 $core_x2 $core_yn \
                        $core_xn $core_yn $core_xn $core_y2 $core_x1 $core_y2]

source $platform_dir/openRoad/make_tracks.tcl

# The database keeps only the core's bounding box, so the L's area travels
# with it as a property for the later reports.
set core_area [expr {(($core_x2 - $core_x1) * double($core_y2 - $core_y1) \
    - ($core_x2 - $core_xn) * double($core_y2 - $core_yn)) / $dbu / $dbu}]
odb::dbDoubleProperty_create $block core_area $core_area

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set line_macros {}
set vector_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $sram_line   { lappend line_macros [$inst getName] } \
        $sram_vector { lappend vector_macros [$inst getName] }
}
set line_macros   [lsort -dictionary $line_macros]
set vector_macros [lsort -dictionary $vector_macros]
set luma   [lsearch -all -inline $line_macros $luma_pattern]
set chroma [lsearch -all -inline $line_macros $chroma_pattern]
if {[llength $luma] != 8 || [llength $chroma] != 4 || [llength $vector_macros] != 2} {
    error "floorplan: found [llength $luma] luma, [llength $chroma] chroma and\
        [llength $vector_macros] vector macros, not 8, 4 and 2"
}

set line_master [$db findMaster $sram_line]
set macro_w [expr {[$line_master getWidth]}]
set macro_h [expr {[$line_master getHeight]}]
set vector_h [expr {[[$db findMaster $sram_vector] getHeight]}]
set channel [expr {round($channel_width * $dbu)}]
set grid_y  [expr {round($macro_grid_y * $dbu)}]

# Six luma macros take the south row next to the window. The north row holds
# the four chroma macros in the west and the last two luma macros.
set rows [list \
    [expr {($core_y1 + $grid_y - 1) / $grid_y * $grid_y}] [lrange $luma 0 5] \
    [expr {($core_y2 - $macro_h) / $grid_y * $grid_y}] [concat $chroma [lrange $luma 6 7]]]

# Each row is three pairs. The west macro of a pair is mirrored so that both
# pin edges face the shared channel, and the pairs stand back to back.
set west_x [expr {round($west_band * $dbu)}]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set back_gap [expr {round($macro_back_gap * $dbu)}]
set channels {}
foreach {y names} $rows {
    set x [expr {($west_x + $site - 1) / $site * $site}]
    foreach {west east} $names {
        place_macro -macro_name $west -location [microns $x $y] -orientation MY -exact
        set x [expr {$x + $macro_w + $channel}]
        place_macro -macro_name $east -location [microns $x $y] -orientation R0 -exact
        lappend channels [list $west $east \
            [expr {$x - $channel + $halo_x}] $y [expr {$x - $halo_x}] [expr {$y + $macro_h}]]
        set x [expr {($x + $macro_w + $back_gap + $site - 1) / $site * $site}]
    }
}

# The vector banks stand as one more column at the east end of the north row,
# with their pins facing east to the vector store and the register block.
# The two banks stand one macro grid step apart, since an M4 wire at the
# corner where their pin edges met kept a spacing marker. The lower bank
# moves down by that step, so the column ends level with the row.
set vector_x $x
set north_y [expr {[lindex $rows 2] - $grid_y}]
foreach name $vector_macros {
    place_macro -macro_name $name -location [microns $vector_x $north_y] -orientation MY -exact
    set north_y [expr {$north_y + $vector_h + $grid_y}]
}
if {$vector_x + $macro_w + $channel > $core_xn} {
    error "floorplan: no room for the register block east of the vector banks"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# The global placer spreads over the core's bounding box and drifts into the
# notch, so the notch is blocked for placement. The blockage has no shape in
# the layout.
create_blockage -region [microns $core_xn $core_yn $die_x $die_y]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
    -row_min_width $min_row_width

# The stock tap pass leaves short row pieces beside the macros bare and can
# leave a piece's ends out of reach. Every piece gets taps until each site
# lies within the tap reach of one in its own row.
set tap_master [$db findMaster $tap_cell]
set tap_w   [$tap_master getWidth]
set reach   [expr {round($tap_reach * $dbu)}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y [expr {$x + $tap_w / 2}]
    }
}

set added 0
foreach row_obj [$block getRows] {
    set box [$row_obj getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y  [$box yMin]
    set centers {}
    if {[dict exists $taps_by_row $y]} {
        foreach center [dict get $taps_by_row $y] {
            if {$center >= $x1 && $center <= $x2} {
                lappend centers $center
            }
        }
    }
    while {1} {
        set centers [lsort -integer $centers]
        # Site of the new tap: the middle of a bare piece, within reach of
        # either end, or halfway across a gap
        set tap_site ""
        set first [lindex $centers 0]
        set last  [lindex $centers end]
        if {[llength $centers] == 0} {
            set tap_site [expr {(($x2 - $x1) / 2 - $tap_w / 2) / $site}]
        } elseif {$first - $x1 > $reach} {
            set tap_site [expr {(min($reach, $first - $x1 - $tap_w) - $tap_w / 2) / $site}]
        } elseif {$x2 - $last > $reach} {
            set from [expr {max($x2 - $reach, $last + $tap_w)}]
            set tap_site [expr {($from - $tap_w / 2 - $x1 + $site - 1) / $site}]
        } else {
            foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
                if {$right - $left > 2 * $reach} {
                    set tap_site [expr {(($left + $right) / 2 - $tap_w / 2 - $x1) / $site}]
                    break
                }
            }
        }
        if {$tap_site eq ""} {
            break
        }
        if {[llength $centers] > ($x2 - $x1) / $reach + 2} {
            error "floorplan: taps do not converge in row [$row_obj getName]"
        }
        set tap_x [expr {$x1 + $tap_site * $site}]
        set tap_x [expr {max($x1, min($tap_x, $x2 - $tap_w))}]
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
        $tap setOrient [$row_obj getOrient]
        $tap setLocation $tap_x $y
        $tap setPlacementStatus FIRM
        lappend centers [expr {$tap_x + $tap_w / 2}]
    }
}
puts "floorplan: $added taps added to row pieces that the tap pass left out of reach"

# ----------------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap

# ----------------------------------------------------------------------------
# Register regions
# ----------------------------------------------------------------------------

# Regions come after the swap, which makes the flops anew
proc hold_in_region {name insts box} {
    if {[llength $insts] == 0} {
        error "floorplan: no instance for region $name"
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "floorplan: [llength $insts] instances held in region $name"
}

# Registers that take a macro's read data straight from its pins
proc read_registers {macro_name} {
    set found {}
    foreach iterm [[[ord::get_db_block] findInst $macro_name] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend found [$load getInst]
            }
        }
    }
    return $found
}

proc insts_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The registers of the west ports are those on the ports' own nets
set port_registers {}
foreach pattern $west_band_ports {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend port_registers [$iterm getInst]
            }
        }
    }
}

set band_x [expr {$west_x - $halo_x}]
hold_in_region west_band $port_registers [list $core_x1 $core_y1 $band_x $core_y2]

# Each channel holds the read registers of the two macros that face it
set index 0
foreach entry $channels {
    lassign $entry west east x1 y1 x2 y2
    hold_in_region channel_[incr index] \
        [concat [read_registers $west] [read_registers $east]] [list $x1 $y1 $x2 $y2]
}

# The register block shares its strip with the vector banks' read registers
set vector_registers {}
foreach name $vector_macros {
    set vector_registers [concat $vector_registers [read_registers $name]]
}
hold_in_region register_block [concat [insts_named $register_block] $vector_registers] \
    [list [expr {$vector_x + $macro_w + $halo_x}] [lindex $rows 2] $core_xn $core_y2]

set corner [expr {round($output_corner * $dbu)}]
hold_in_region output_corner [insts_named $output_registers] \
    [list [expr {$core_x2 - $corner}] $core_y1 $core_x2 [expr {$core_y1 + $corner}]]

global_connect

check_power_grid -net $power_net  -floorplanning
check_power_grid -net $ground_net -floorplanning

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$master eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set vertices {}
foreach {x y} [list $core_x1 $core_y1 $core_x2 $core_y1 $core_x2 $core_yn \
                    $core_xn $core_yn $core_xn $core_y2 $core_x1 $core_y2] {
    lappend vertices "([join [microns $x $y]])"
}
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set lines {}
foreach {label value} [list \
    "die bounding box (um)"   [join [microns $die_x $die_y] " x "] \
    "core vertices (um)"      [join $vertices] \
    "core area (um2)"         [format %.1f $core_area] \
    "macro area (um2)"        [format %.1f $macro_area] \
    "cell area (um2)"         [format %.1f $cell_area] \
    "tap cells"               $taps \
    "tap area (um2)"          [format %.1f $tap_area] \
    "row pieces"              [llength [$block getRows]] \
    "utilization (%)"         [format %.1f $utilization] \
    "run time (s)"            [expr {[clock seconds] - $start}]] {
    lappend lines [format "%-26s %s" $label $value]
}
set report [open $results/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db  $results/mcif.odb
write_def $results/mcif.def
