# ============================================================================
# chip_timing.tcl : port slack of the block inside a chip-level wrapper
# ============================================================================

set view    $::env(VIEW)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set signoff $::env(SIGNOFF)
if {$view ni {model netlist}} {
    error "chip timing: unknown view $view"
}
if {$mode ni {func shift}} {
    error "chip timing: unknown mode $mode"
}
switch $corner {
    slow    { set kit_corner SS }
    typical { set kit_corner TT }
    fast    { set kit_corner FF }
    default { error "chip timing: unknown corner $corner" }
}
set model_name [expr {$mode eq "func" ? "mcif" : "mcif_shift"}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's cells of the corner in all three threshold voltages and the SRAM
# views, with sign-off's own copies where its run left them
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

if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}
foreach library $libraries {
    set copy $signoff/liberty[file normalize $library]
    if {[file exists $copy]} {
        set library $copy
    }
    read_liberty $library
}
if {$view eq "model"} {
    read_liberty $handoff/${model_name}_$corner.lib
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# A chip top with the block's ports, each wired straight to one instance
set netlist $signoff/layout/final.v
set source [open $netlist]
set text [read $source]
close $source
set first [string first "module mcif" $text]
if {$first < 0} {
    error "chip timing: no module mcif in $netlist"
}
set body [string range $text $first [string first "endmodule" $text $first]]
set ports {}
set declarations {}
foreach {line direction range port} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $body] {
    lappend ports $port
    lappend declarations "  $direction $range$port;"
}
if {![llength $ports]} {
    error "chip timing: no port declarations in $netlist"
}

set wrapper_file $::env(RESULTS)/chip_${view}_${mode}_$corner.v
set wrapper [open $wrapper_file w]
puts $wrapper "module mcif_chip ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  mcif u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

if {$view eq "netlist"} {
    read_verilog $netlist
}
read_verilog $wrapper_file
link_design mcif_chip

set parasitics $signoff/parasitics/$kit_corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The hand-off carries the constraints as the chip applies them to a model
# instance, with each external delay counted from the block's mean clock
# arrival. Both views are timed under that file.
set constraints_file $handoff/${model_name}_${corner}_chip.sdc
if {![file exists $constraints_file]} {
    error "chip timing: no chip constraints $constraints_file"
}
read_sdc $constraints_file

# A chip keeps derates of its own, which its constraints leave to it. This
# stand-in chip takes the block's, from the hand-off's constraints of the
# mode, so that the netlist view times as sign-off does.
set block_constraints $handoff/[expr {$mode eq "func" ? "mcif_func.sdc" : "mcif_shift.sdc"}]
set derates 0
set source [open $block_constraints]
foreach line [split [read $source] \n] {
    if {[string match "set_timing_derate *" [string trim $line]]} {
        eval $line
        incr derates
    }
}
close $source
if {!$derates} {
    error "chip timing: no derates in $block_constraints"
}

# The model carries the block's own derates
if {$view eq "model"} {
    set model [get_lib_cells $model_name*/mcif]
    set_timing_derate -early -cell_delay 1.0 $model
    set_timing_derate -late  -cell_delay 1.0 $model
}
set_operating_conditions -analysis_type on_chip_variation

# The parasitics are read once, after the loads of the constraints, since a
# second reading under an instance path adds to the first. The path divider
# must be the netlist's.
if {$view eq "netlist"} {
    set divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    if {$divider ne "/"} {
        error "chip timing: $parasitics divides paths with '$divider', not '/'"
    }
    read_spef -path u_block $parasitics

    # The block's port nets become nets of the top once the block is an
    # instance, and keep no parasitics under the instance path. They are
    # read again as nets of the top.
    read_spef $::env(PORT_SPEF)

    # A loaded net without parasitics would be timed as a bare pin. Tie
    # cells and unread inputs drive no load and are listed too.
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
            error "chip timing: no pin or port $name in the wrapper"
        }
        if {$net in {{} NULL}} {
            continue
        }
        set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![get_property $pin is_hierarchical]} {
                lappend loads $pin
            }
        }
        if {[llength $loads]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "chip timing: [llength $bare] loaded nets have no parasitics, first [lindex $bare 0]"
    }
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "mode\t$mode"
puts $report "corner\t$corner"
puts $report "view\t$view"
puts $report "constraints\t$constraints_file"
if {$view eq "model"} {
    puts $report "model\t$handoff/${model_name}_$corner.lib"
} else {
    puts $report "parasitics\t$parasitics"
}


foreach direction {input output} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        foreach check {setup hold} delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay]
            }
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                puts $report "port\t$name\t$direction\t$check\tnone"
            } else {
                puts $report [format "port\t%s\t%s\t%s\t%.2f\t%s" $name $direction $check $worst $view]
            }
        }
    }
}
close $report

puts "chip timing: $view $mode $corner, worst setup [format %.2f [sta::worst_slack -max]] ps,\
    worst hold [format %.2f [sta::worst_slack -min]] ps"
