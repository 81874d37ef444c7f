# ============================================================================
# views.tcl : abstract and timing view of one corner
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set corner  $::env(CORNER)
set start [clock seconds]

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session. With both loaded, the fast model takes the slow
# clock-to-output of the SRAMs' typical view and hides hold at the top.
switch $corner {
    slow    { set corner_libs $slow_libs }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "views: unknown corner $corner" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

# The driving cell of the clock port would be counted into every arc of the
# model, so the constraints are read without set_driving_cell.
set source [open $::env(SDC)]
set sdc [open $results/mcif_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $source
close $sdc

set ::clock_tree_built 1
read_sdc $results/mcif_$corner.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name mcif_$corner $results/mcif_$corner.lib

# The abstract blocks every layer over the die, less the notch, where the
# chip places the converter's vector cache.
if {$corner eq "slow"} {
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

puts "views: $corner in [expr {[clock seconds] - $start}] s"
