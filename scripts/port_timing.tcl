# ============================================================================
# port_timing.tcl : worst slack through every port, as sign-off times it,
#                   or with TREE_REPORT set, the clock latency of the tree
# ============================================================================

set signoff $::env(SIGNOFF)
set mode    $::env(MODE)
set corner  $::env(CORNER)
if {$mode ni {func shift}} {
    error "port timing: unknown mode $mode"
}
switch $corner {
    slow    { set kit_corner SS }
    typical { set kit_corner TT }
    fast    { set kit_corner FF }
    default { error "port timing: unknown corner $corner" }
}

# ----------------------------------------------------------------------------
# Layout of the sign-off run
# ----------------------------------------------------------------------------

# Sign-off reads the corner's cells in all three threshold voltages and the
# two SRAM views. Where it left its own copy of a library in its folder (the
# flop libraries, whose clock-gate arcs it reads without a condition), the
# copy is read in place of the kit's file.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach {kind release suffix} {
        AO     211120 .lib.gz
        INVBUF 220122 .lib.gz
        OA     211120 .lib.gz
        SEQ    220123 .lib
        SIMPLE 211120 .lib.gz
    } {
        lappend libraries $nldm/asap7sc7p5t_${kind}_${vt}_${kit_corner}_nldm_$release$suffix
    }
}
lappend libraries $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib

suppress_message STA 1212
foreach library $libraries {
    set copy $signoff/liberty[file normalize $library]
    if {[file exists $copy]} {
        set library $copy
    }
    puts "port timing: library $library"
    read_liberty $library
}

set database   $signoff/layout/final.odb
set parasitics $signoff/parasitics/$kit_corner.spef
read_db $database
read_spef $parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The budgets count from a register near the mean clock arrival, which the
# constraints measure on these parasitics with the tree taken as built.
# They are sourced with sign-off's variables set, from the project root
# where make runs, because they source each other by relative path.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $kit_corner SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
# A model's clock tree arcs count from the block's clock pin with no driver
# ahead of it, as the model sessions write them, so the session that
# measures the tree leaves the constraints' driving cells out. The port
# slack is timed with them.
set tree [info exists ::env(TREE_REPORT)]
if {$tree} {
    rename set_driving_cell ""
    proc set_driving_cell {args} {}
}
source $::env(SDC)

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The output loads of the constraints are timed only once the parasitics are
# read again after them.
read_spef $parasitics

# A loaded net without parasitics would be timed as a bare pin. Spare
# outputs (no net), tie cells and unread inputs drive no load and are
# listed too.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "port timing: no pin or port $name in the layout"
    }
    if {$net in {{} NULL}} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "port timing: [llength $bare] loaded nets have no parasitics in $parasitics, first [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The latency of each clock that a port defines, from the port to the
# earliest and the latest register clock pin (macros and clock gates
# included), as the timer's own clock latency report gives it, with the
# port's slew. Every line of the report is read or the session stops.
if {$tree} {
    set report [open $::env(TREE_REPORT) w]
    puts $report "mode\t$mode"
    puts $report "corner\t$corner"
    puts $report "layout\t$database"
    puts $report "parasitics\t$parasitics"
    set count 0
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[$clock is_virtual] || [llength $sources] != 1
                || ![llength [get_ports -quiet [get_full_name $sources]]]} {
            continue
        }
        set port [get_ports [get_full_name $sources]]
        set pin [sta::get_port_pin $port]
        sta::redirect_string_begin
        report_clock_latency -clock $clock -include_internal_latency -digits 3
        set text [sta::redirect_string_end]
        set edge ""
        foreach line [split $text \n] {
            set line [string trim $line]
            if {[string match {\[WARNING *} $line]} {
                puts $line
                continue
            }
            if {$line eq "" || $line eq "min     max" || [regexp {^-+$} $line]
                    || [regexp {^\S+\s+skew$} $line] || $line eq "Clock [get_name $clock]"} {
                continue
            }
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
                set edge "$source\t$end"
            } elseif {[regexp {^(\S+)\s+(\S+)\s+source latency$} $line -> low high]} {
                if {$low != 0 || $high != 0} {
                    error "port timing: [get_name $clock] has a source latency, '$line'"
                }
            } elseif {[regexp {^(\S+)\s+network latency (\S+)$} $line -> value end_pin]} {
                # min comes first, then max
            } elseif {[regexp {^(\S+)\s+(\S+)\s+internal clock latency$} $line]} {
            } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high] && $edge ne ""} {
                set source [lindex [split $edge \t] 0]
                puts $report [format "tree\t%s\t%s\t%s\tmin\t%.3f\t%.3f" [get_full_name $port] \
                    [get_name $clock] $edge $low [get_property $pin slew_min_$source]]
                puts $report [format "tree\t%s\t%s\t%s\tmax\t%.3f\t%.3f" [get_full_name $port] \
                    [get_name $clock] $edge $high [get_property $pin slew_max_$source]]
                set edge ""
                incr count
            } else {
                error "port timing: unread line of the clock latency report, '$line'"
            }
        }
    }
    close $report
    if {$count == 0} {
        error "port timing: no clock latency on any clock port"
    }
    puts "port timing: clock tree of $count clock edges, $mode $corner"
    exit
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# A search from an input, or to an output, takes in every path through the
# port, also at a register whose own worst path starts elsewhere. Each row
# names the other end of the worst one.
set report [open $::env(REPORT) w]
puts $report "mode\t$mode"
puts $report "corner\t$corner"
puts $report "layout\t$database"
puts $report "parasitics\t$parasitics"

foreach direction {input output} ports [list [all_inputs -no_clocks] [all_outputs]] {
    set end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    foreach port $ports {
        set name [get_full_name $port]
        foreach check {setup hold} delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay]
            }
            set worst ""
            set other ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set other [get_full_name [get_property $path $end]]
                }
            }
            if {$worst eq ""} {
                puts $report "port\t$name\t$direction\t$check\tnone"
            } else {
                puts $report [format "port\t%s\t%s\t%s\t%.2f\t%s" $name $direction $check $worst $other]
            }
        }
    }
}
close $report

puts "port timing: $mode $corner, worst setup [format %.2f [sta::worst_slack -max]] ps,\
    worst hold [format %.2f [sta::worst_slack -min]] ps"
