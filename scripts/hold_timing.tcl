# ============================================================================
# hold_timing.tcl : hold need of the ends that hold cells serve
# ============================================================================
# INPUT, SPEF, SDC, MODE (func or shift), CORNER (slow, typical or fast),
# ENDS and REPORT come from the environment, and DELAYS and SLACKS
# optionally. One corner is loaded a session, so that no latency mixes two.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant
set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "hold timing: unknown mode $mode"
}

switch $corner {
    slow    { set corner_libs $slow_libs }
    typical { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "hold timing: unknown corner $corner" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Ends
# ----------------------------------------------------------------------------

# One row per end, as hold_classes.py writes them
set ends {}
set file [open $::env(ENDS)]
gets $file header
if {$header ne "class\tend\tcapture\tlaunch\tchain\thold_cells\tcells"} {
    error "hold timing: $::env(ENDS) has the header '$header'"
}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
        error "hold timing: cannot read '$line' in $::env(ENDS)"
    }
    lappend ends $fields
}
close $file
if {![llength $ends]} {
    error "hold timing: $::env(ENDS) lists no end"
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc end_object {name} {
    if {[string first / $name] >= 0} {
        set object [get_pins -quiet $name]
    } else {
        set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
        error "hold timing: the design has no pin or port $name"
    }
    return $object
}

proc hold_outputs {cells} {
    set found [get_cells -quiet [split $cells ,]]
    if {[llength $found] != [llength [split $cells ,]]} {
        error "hold timing: some of $cells are not in the design"
    }
    get_pins -of_objects $found -filter "direction == output"
}

# Early arrival of the launch edge at the start's clock pin, counted from
# that edge, and the edge's offset from the rising edge. The lockup latch
# launches on the falling edge, half a period after the capture edge.
proc launch_latency {end_path start} {
    set tag [[$end_path start_path] tag]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> clock edge]} {
        error "hold timing: cannot read the start tag '$tag'"
    }
    set pins [$end_path pins]
    set index [lsearch -exact $pins $start]
    set clock_pin [lindex $pins [expr {$index + 1}]]
    if {$index < 0 || $clock_pin eq "" || [get_property $start is_port]} {
        return [list $clock "" {} 0.0]
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set rise [ps [lindex $waveform 0]]
    if {$edge eq "^"} {
        set at [get_property $clock_pin arrival_min_rise]
        set origin $rise
    } else {
        set at [get_property $clock_pin arrival_min_fall]
        set origin [ps [lindex $waveform 1]]
    }
    return [list $clock $clock_pin [expr {$at - $origin}] [expr {$origin - $rise}]]
}

proc hold_delay {points} {
    set total 0.0
    set count 0
    set previous ""
    set previous_at 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set at [get_property $point arrival]
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_property $pin instance]]
            if {[regexp {^hold\d+$} $cell] && [get_property $pin direction] eq "output" &&
                $previous ne "" && [get_full_name [get_property $previous instance]] eq $cell} {
                set total [expr {$total + $at - $previous_at}]
                incr count
            }
        }
        set previous [expr {[get_property $pin is_port] ? "" : $pin}]
        set previous_at $at
    }
    list $total $count
}

# ----------------------------------------------------------------------------
# Paths through the hold cells, with derates
# ----------------------------------------------------------------------------

set rows {}
set untimed 0
foreach fields $ends {
    lassign $fields class name capture launch chain count cells
    set through [hold_outputs $cells]
    set end [end_object $name]
    set found [find_timing_paths -through $through -to $end -path_delay min \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} {
        lappend rows [list $class $name untimed]
        incr untimed
        continue
    }
    set path_end [lindex $found 0]
    set path [$path_end path]
    set start [get_property $path_end startpoint]
    set edge [ps [$path_end target_clk_time]]
    lassign [launch_latency $path $start] launch_clock clock_pin launch_at offset
    set points [get_property $path_end points]
    set first_at [get_property [lindex $points 0] arrival]
    if {$launch_at eq {}} {
        set launch_at [expr {$first_at - $edge}]
    }
    set edge_launch [expr {$edge + $offset}]
    set arrival [ps [$path_end data_arrival_time]]
    set capture_at [expr {[ps [$path_end target_clk_arrival]] - $edge}]
    set crpr [ps [$path_end crpr]]
    set margin [ps [$path_end margin]]
    set uncertainty [expr {[ps [$path_end data_required_time]] - [ps [$path_end target_clk_arrival]] - $crpr - $margin}]
    set data [expr {$arrival - $edge_launch - $launch_at}]
    set clock_to_output [expr {$first_at - $edge_launch - $launch_at}]
    lassign [hold_delay $points] padding padded
    set slack [ps [$path_end slack]]
    set from [expr {$clock_pin ne "" ? [get_full_name $clock_pin] : [get_full_name $start]}]
    lappend rows [list $class $name timed [get_full_name $start] $from $launch_clock \
        [get_name [get_property $path_end endpoint_clock]] $slack $launch_at $capture_at $crpr \
        $uncertainty $margin $clock_to_output $data $padding $padded [expr {$padding - $slack}] $cells $offset]
}

# ----------------------------------------------------------------------------
# Delay of the hold cells in place, as placed and as other masters
# ----------------------------------------------------------------------------

# Every hold cell takes each master in turn, so that chains of one master
# drive their own kind, and then goes back to its own. Delays are the mean
# of rise and fall, early, with the derates of the constraints. A cell that
# no timed path reaches, such as one behind scan_in in the functional mode,
# has no arrival and gets a dash.
proc cell_delay {name} {
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set times {}
    foreach pin [list $output $input $output $input] edge {rise rise fall fall} {
        lappend times [get_property $pin arrival_min_$edge]
    }
    if {"INF" in $times || "-INF" in $times} {
        return -
    }
    lassign $times output_rise input_rise output_fall input_fall
    format %.2f [expr {($output_rise - $input_rise + $output_fall - $input_fall) / 2.0}]
}

if {[info exists ::env(DELAYS)] && $::env(DELAYS) ne ""} {
    set holds {}
    set own {}
    foreach cell [get_cells -regexp {hold\d+}] {
        lappend holds [get_full_name $cell]
        lappend own [get_property $cell ref_name]
    }
    set alternatives {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
        BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    set delays [dict create]
    foreach cell $holds {
        dict set delays $cell [list [cell_delay $cell]]
    }
    foreach master $alternatives {
        set lib_cell [get_lib_cells */$master]
        if {![llength $lib_cell]} {
            error "hold timing: no library cell $master"
        }
        foreach cell $holds {
            replace_cell [get_cells $cell] $lib_cell
        }
        foreach cell $holds {
            dict lappend delays $cell [cell_delay $cell]
        }
    }
    foreach cell $holds master $own {
        replace_cell [get_cells $cell] [get_lib_cells */$master]
    }
    set stream [open $::env(DELAYS) w]
    puts $stream [join [concat cell master as_placed $alternatives] \t]
    foreach cell $holds master $own {
        puts $stream [join [concat $cell $master [dict get $delays $cell]] \t]
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Worst setup slack of every cell
# ----------------------------------------------------------------------------

if {[info exists ::env(SLACKS)] && $::env(SLACKS) ne ""} {
    set stream [open $::env(SLACKS) w]
    puts $stream "instance\tmaster\tsetup_slack"
    foreach cell [get_cells *] {
        set worst ""
        foreach pin [get_pins -of_objects $cell] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst < 1e6} {
            puts $stream "[get_full_name $cell]\t[get_property $cell ref_name]\t[format %.2f $worst]"
        }
    }
    close $stream
}

# ----------------------------------------------------------------------------
# SRAM margins
# ----------------------------------------------------------------------------

# Setup into each group of SRAM inputs and hold and setup out of the read
# data, which bound how far the SRAM clock may move
set sram_margins {}
set srams [get_cells -filter "ref_name == $sram_line || ref_name == $sram_vector"]
foreach group {wd_in addr_in we_in ce_in rd_out} {
    set pins [get_pins -of_objects $srams -filter "name =~ $group*"]
    foreach delay {max min} {
        if {$group eq "rd_out"} {
            set found [find_timing_paths -from $srams -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
            set found [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        set value [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "-"}]
        lappend sram_margins [list $group $delay $value]
    }
}

# ----------------------------------------------------------------------------
# Nominal clock arrivals
# ----------------------------------------------------------------------------

# The same paths without derates give the skew of the tree itself, and the
# difference to the derated skew is the OCV of the clock paths
unset_timing_derate

set report [open $::env(REPORT) w]
puts $report [join {class end mode corner start launch_clock capture_clock slack launch_arrival
    capture_arrival crpr uncertainty hold_time launch_edge clock_to_output data_delay hold_delay
    hold_cells need skew clock_ocv need_zero_skew need_same_leaf cause} \t]
set summary [dict create]
foreach row $rows {
    lassign $row class name status start from launch_clock capture_clock slack launch_at \
        capture_at crpr uncertainty margin clock_to_output data padding padded need cells offset
    if {$status ne "timed"} {
        puts $report [join [list $class $name $mode $corner untimed] \t]
        continue
    }
    set found [find_timing_paths -from [end_object $from] -through [hold_outputs $cells] \
        -to [end_object $name] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} {
        error "hold timing: $name has no path from $from without derates"
    }
    set path_end [lindex $found 0]
    set edge [ps [$path_end target_clk_time]]
    set capture_nominal [expr {[ps [$path_end target_clk_arrival]] - $edge}]
    lassign [launch_latency [$path_end path] [get_property $path_end startpoint]] - - launch_nominal -
    if {$launch_nominal eq {}} {
        set launch_nominal [expr {[get_property [lindex [get_property $path_end points] 0] arrival] - $edge}]
    }
    set skew [expr {$capture_nominal - $launch_nominal}]
    set ocv [expr {$capture_at - $launch_at + $crpr - $skew}]
    set zero_skew [expr {$need - $skew}]
    set short [expr {$zero_skew - $ocv}]

    # The term that makes a path short even under a balanced tree
    if {$need <= 0} {
        set cause spare
    } elseif {$zero_skew <= 0} {
        set cause skew
    } else {
        set terms [list [list $margin "hold time"] [list $uncertainty uncertainty] [list $ocv "clock OCV"]]
        set cause [lindex [lsort -real -decreasing -index 0 $terms] 0 1]
    }
    puts $report [join [list $class $name $mode $corner $start $launch_clock $capture_clock \
        {*}[lmap value [list $slack $launch_at $capture_at $crpr $uncertainty $margin $offset \
            $clock_to_output $data $padding] {format %.2f $value}] $padded \
        {*}[lmap value [list $need $skew $ocv $zero_skew $short] {format %.2f $value}] $cause] \t]
    dict lappend summary $class [list $slack [expr {$capture_at - $launch_at}] $need $cause]
}
close $report

# ----------------------------------------------------------------------------
# Summary by class
# ----------------------------------------------------------------------------

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

puts "hold timing: $mode mode, $corner corner, [llength $rows] ends, $untimed untimed"
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $worst_setup $worst_hold]
puts [format "%-16s %5s   %-23s   %-23s   %-23s   %s" class ends "slack min/mean/max" \
    "arrival diff min/mean/max" "need min/mean/max" causes]
dict for {class values} $summary {
    set causes [dict create]
    foreach value $values {
        dict incr causes [lindex $value 3]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $causes]
    puts [format "%-16s %5d   %-23s   %-23s   %-23s   %s" $class [llength $values] \
        [spread [lmap v $values {lindex $v 0}]] [spread [lmap v $values {lindex $v 1}]] \
        [spread [lmap v $values {lindex $v 2}]] [join [lmap {cause count} $ranked {string cat $cause " " $count}] ", "]]
}
puts ""
puts "SRAM margins (ps): [join [lmap margin $sram_margins {join $margin " "}] {, }]"
