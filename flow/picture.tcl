# ============================================================================
# picture.tcl : layout pictures from a DEF
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# The picture is drawn in a window of its own that closes once it is saved
proc draw_picture {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    foreach layer {M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    switch $::env(VIEW) {
        floorplan {
            gui::set_display_controls "Instances/Physical/*" visible true
            gui::set_display_controls "Layers/M9" visible true
        }
        congestion {
            gui::set_heatmap RUDY ShowLegend 1
            gui::set_heatmap RUDY rebuild
            gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        }
    }

    gui::fit
    save_image -resolution 0.25 $::env(IMAGE)
}

gui::show draw_picture false
