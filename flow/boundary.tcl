# ============================================================================
# boundary.tcl : port slack of the block's timing model as a black box
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set start [clock seconds]

set_thread_count $layout_threads

# Port groups of the summary
set port_groups {
    video_in  {vi_*}
    vector    {mv_*}
    video_out {vo_*}
    register  {s_axi_*}
    scan      {scan_*}
    reset     {rst_*}
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's cells of the corner stay loaded, since the constraints name the
# port driver and derate the SRAMs by their library cells.
switch $corner {
    slow    { set corner_libs $slow_libs }
    typical { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "boundary: unknown corner $corner" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_liberty $::env(LIBERTY)

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# A top with the block's ports, each wired straight to the one instance of
# the model. The ports are taken from the block's netlist.
set source [open $::env(NETLIST)]
set text [read $source]
close $source
set first [string first "module mcif " $text]
set header [string range $text $first [string first "endmodule" $text $first]]
set ports {}
set declarations {}
foreach {line direction range port} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $header] {
    lappend ports $port
    lappend declarations "  $direction $range$port;"
}
if {![llength $ports]} {
    error "boundary: no port declarations in $::env(NETLIST)"
}

set wrapper [open $results/boundary_$mode\_$corner.v w]
puts $wrapper "module mcif_boundary ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  mcif u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $results/boundary_$mode\_$corner.v
link_design mcif_boundary

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read before any tree is known, the budgets count from the clock edge at the
# block's pins. They are moved to the mean arrival below.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model's arcs were written with the block's derates, so they are not
# derated a second time.
set model [get_lib_cells */mcif]
set_timing_derate -early -cell_delay 1.0 $model
set_timing_derate -late  -cell_delay 1.0 $model

# Clock arrival at the block's registers, in ps
set arrival [dict create]
set source [open $::env(ARRIVAL)]
foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "clock *" $line]} {
        continue
    }
    lassign $line clock_name registers early late mean
    if {[llength $line] != 5 || ![string is integer -strict $registers]
            || ![string is double -strict $early] || ![string is double -strict $late]
            || ![string is double -strict $mean]} {
        error "boundary: bad clock arrival line '$line'"
    }
    dict set arrival $clock_name [dict create early $early late $late mean $mean]
}
close $source

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# Sign-off counts each budget from a register near the mean clock arrival,
# here from the clock edge at the block's pin, so every slack is moved by
# that register's arrival. Sign-off's timer takes the reference register's
# late arrival for setup and its early one for hold, on inputs and outputs
# alike, and credits no common clock path between it and the block's own
# register, so the early and late mean arrivals stand in for it here.
#
# The reset bounds start at no clock and ignore clock latency. The model
# step writes the arcs of these inputs with ideal clocks, so their slack is
# taken as it stands.
set report [open $::env(REPORT) w]
puts $report "mode\t$mode"
puts $report "corner\t$corner"
foreach {group patterns} $port_groups {
    puts $report "group\t$group\t[join $patterns { }]"
}

# Every port but the clocks, as the reference lists them. Each row names the
# clock of the model's register at the worst path.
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
            set worst_clock ""
            foreach path $paths {
                if {$direction eq "output"} {
                    set clock [get_property $path endpoint_clock]
                    set shift [expr {$check eq "setup" ? "late" : "-early"}]
                } elseif {[get_property $path startpoint_clock] ne ""} {
                    set clock [get_property $path startpoint_clock]
                    set shift [expr {$check eq "setup" ? "-late" : "early"}]
                } else {
                    set clock [get_property $path endpoint_clock]
                    set shift none
                }
                set clock_name [get_name $clock]
                if {![dict exists $arrival $clock_name]} {
                    error "boundary: no clock arrival for $clock_name"
                }
                set slack [get_property $path slack]
                if {$shift ne "none"} {
                    set sign [expr {[string index $shift 0] eq "-" ? -1 : 1}]
                    set slack [expr {$slack + $sign * [dict get $arrival $clock_name [string trimleft $shift -]]}]
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_clock $clock_name
                }
            }
            if {$worst eq ""} {
                puts $report "port\t$name\t$direction\t$check\tnone"
            } else {
                puts $report [format "port\t%s\t%s\t%s\t%.2f\t%s" $name $direction $check $worst $worst_clock]
            }
        }
    }
}
close $report

puts "boundary: $mode $corner in [expr {[clock seconds] - $start}] s"
