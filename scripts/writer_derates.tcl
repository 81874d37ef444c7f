# ============================================================================
# writer_derates.tcl : timing models written with and without derates
# ============================================================================
# INPUT, SPEF, SDC, CORNER (slow or fast), HOOKS and RESULTS come from the
# environment, one corner a session. The model writer's handling of the
# constraints' derates shows in the difference of the two models.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant

set corner $::env(CORNER)
switch $corner {
    slow    { set corner_libs $slow_libs }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "writer derates: unknown corner $corner" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
source $::env(HOOKS)
view_timer_settings

# The constraints without their driving cells, as the view step reads them
set source [open $::env(SDC)]
set text [read $source]
close $source
set sdc_file $::env(RESULTS)/writer_derates.sdc
set sdc [open $sdc_file w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $sdc
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_timing_model -library_name derated $::env(RESULTS)/derated_$corner.lib

# Every derate to 1.0
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late  $kind 1.0
}
foreach cell [get_lib_cells */fakeram*] {
    set_timing_derate -early -cell_delay 1.0 $cell
    set_timing_derate -late  -cell_delay 1.0 $cell
}
write_timing_model -library_name derated $::env(RESULTS)/underated_$corner.lib
puts "writer derates: derated_$corner.lib and underated_$corner.lib written"
