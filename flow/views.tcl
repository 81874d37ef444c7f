# ============================================================================
# views.tcl : abstract and timing view of one mode and corner
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
apply_variant
set corner  $::env(CORNER)
set mode    $::env(MODE)
set start [clock seconds]

# The functional views keep their names of one corner, the others carry the
# mode as well
if {$mode eq "func"} {
    set name mcif_$corner
} else {
    set name mcif_${mode}_$corner
}

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session. With both loaded, the fast model takes the slow
# clock-to-output of the SRAMs' typical view and hides hold at the top.
switch $corner {
    slow    { set corner_libs $slow_libs }
    typical { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "views: unknown corner $corner" }
}
foreach lib $corner_libs {
    if {![file exists $lib]} {
        error "views: no library $lib for the $corner corner"
    }
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
source $::env(HOOKS)
view_timer_settings

# The driving cell of the clock port would be counted into every arc of the
# model, so the constraints are read without set_driving_cell. The lines are
# kept for the clock arrival below.
set drivers {}
set source [open $::env(SDC)]
set text [read $source]
close $source
set sdc [open $results/$name.sdc w]
foreach line [split $text \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        lappend drivers $line
    } else {
        puts $sdc $line
    }
}
close $sdc

set ::clock_tree_built 1
read_sdc $results/$name.sdc
set_propagated_clock [all_clocks]

# Derates and clockless bounds of the constraints
# The model step applies the design-wide derates to the arcs that the
# writer leaves underated, and takes the arcs of inputs that are bounded
# with -ignore_clock_latency from a model with ideal clocks.
set early {}
set late {}
set unclocked {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    set line [string trim $line]
    if {[regexp {^set_timing_derate\s} $line] && ![string match {*\[get_*} $line]} {
        set side [expr {[string match "* -early *" "$line "] ? "early" : "late"}]
        lappend $side [lindex $line end]
    }
    if {[regexp {^set_max_delay\s} $line] && [string match "*-ignore_clock_latency*" $line]} {
        set from [string range $line [string first " -from " $line] end]
        set to [string first " -to " $from]
        if {$to > 0} {
            set from [string range $from 0 $to]
        }
        set found {}
        foreach {match braced bare} [regexp -all -inline {\[get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))\]} $from] {
            lappend found {*}$braced {*}$bare
        }
        if {![string match "* -from *" $line] || ![llength $found]} {
            error "views: no port in the bound '$line'"
        }
        lappend unclocked {*}$found
    }
}
foreach side {early late} {
    set values [lsort -unique -real [set $side]]
    if {[llength $values] != 1} {
        error "views: expected one design-wide $side derate, found '[set $side]'"
    }
    set $side [lindex $values 0]
}
# The SRAM derates reach no arc of the model while no output path starts at
# an SRAM, so the step takes the design-wide derates alone.
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
foreach delay {max min} {
    set paths [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay $delay]
    if {[llength $paths]} {
        error "views: [llength $paths] $delay paths run from an SRAM to an output"
    }
}
puts "views: no output path from the [llength $srams] SRAMs"

set step [open $results/$name.step w]
puts $step "early $early"
puts $step "late $late"
puts $step "unclocked [lsort -unique $unclocked]"
close $step

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name $name $results/$name.writer.lib
unset_propagated_clock [all_clocks]
write_timing_model -library_name $name $results/$name.ideal.lib
set_propagated_clock [all_clocks]

# Clock arrival
# The port budgets count from the mean clock arrival at the registers, which
# a black-box model does not carry. It is measured with the driving cells
# back in place, as sign-off times the block, and handed off beside the
# model. Macros, clock gates and dividers are left out, as the constraints
# leave them out of the mean.
# The constraints that layout writes out name the slow library of the
# driver, which the other corners do not load, so the cell is found by its
# name alone.
foreach line $drivers {
    eval [regsub -- {-library\s+\S+} $line ""]
}
set arrival [open $results/$name.arrival w]
puts $arrival "# clock arrival at the registers in ps, $mode mode, $corner corner"
puts $arrival [format "%-8s %9s %9s %9s %9s" clock registers early late mean]
foreach clock [all_clocks] {
    set early 0.0
    set late  0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late  [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "views: no register on [get_name $clock]"
    }
    set early [expr {$early / $count}]
    set late  [expr {$late / $count}]
    puts $arrival [format "%-8s %9d %9.3f %9.3f %9.3f" [get_name $clock] $count $early $late \
        [expr {($early + $late) / 2}]]
}
close $arrival

# The abstract blocks every layer over the die, less the notch, where the
# chip places the converter's vector cache.
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/mcif_box.lef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    lassign [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] width height
    set south [format "RECT 0 0 %g %g ;" $width [expr {$height / 2}]]
    set west  [format "RECT 0 %g %g %g ;" [expr {$height / 2}] [expr {$width / 2}] $height]

    set source [open $results/mcif_box.lef]
    set lef [open $results/mcif.lef w]
    foreach line [split [read $source] \n] {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            && $x1 == 0 && $y1 == 0 && $x2 == $width && $y2 == $height} {
            puts $lef "$indent$south"
            puts $lef "$indent$west"
        } else {
            puts $lef $line
        }
    }
    close $source
    close $lef
    file delete $results/mcif_box.lef
}

puts "views: $mode $corner in [expr {[clock seconds] - $start}] s"
