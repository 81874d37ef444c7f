# ============================================================================
# route_picture.tcl : routed layout and global-route congestion pictures
# ============================================================================
# DEF, IMAGE and VIEW (route, congestion, eco, eco_c, eco_e or spares) come
# from the environment. HEATMAP names the congestion view's gcell table, and
# CHANGED the cells and nets of the revision C or E change.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $layout_threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Global route for the congestion map
# ----------------------------------------------------------------------------

# OpenROAD's own global router runs on the placed layout with the layers,
# adjustments and notch blockages of the routing stage.
if {$::env(VIEW) eq "congestion"} {
    set source [open $flow_dir/route.tcl]
    if {![regexp {set layer_adjustments \{([^\}]*)\}} [read $source] -> layer_adjustments]} {
        error "route picture: no layer adjustments found in route.tcl"
    }
    close $source

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
        }
    }

    set_routing_layers -signal $routing_layer_min-$routing_layer_max \
        -clock $clock_layer_min-$routing_layer_max
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

proc draw_picture {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    switch $::env(VIEW) {
        route {
            foreach layer {M2 M3 M4 M5 M6 M7} {
                gui::set_display_controls "Layers/$layer" visible true
            }
        }
        congestion {
            gui::set_display_controls "Heat Maps/Routing Congestion" visible true
            gui::dump_heatmap Routing $::env(HEATMAP)
        }
        eco - eco_c - eco_e - spares {
            foreach layer {M2 M3 M4 M5 M6 M7} {
                gui::set_display_controls "Layers/$layer" visible true
            }
        }
    }

    # The pin move shows with the video out nets selected
    if {$::env(VIEW) eq "eco"} {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match vo_* [$bterm getName]]} {
                gui::selection_add_net [[$bterm getNet] getName]
            }
        }
    }

    # Revisions C and E show the cells that they added or used and the nets
    # that they routed again
    if {$::env(VIEW) in {eco_c eco_e}} {
        set file [open $::env(CHANGED)]
        foreach line [split [read $file] \n] {
            lassign $line kind name
            switch $kind {
                cell { gui::selection_add_inst $name }
                net  { gui::selection_add_net $name }
            }
        }
        close $file
    }

    # Revision D shows its spare cells
    if {$::env(VIEW) eq "spares"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match spare_* [$inst getName]]} {
                gui::selection_add_inst [$inst getName]
            }
        }
    }

    # The pictures of the revisions go into the documents at half the scale
    set resolution 0.25
    if {$::env(VIEW) in {eco eco_c eco_e spares}} {
        set resolution 0.5
    }
    gui::fit
    save_image -resolution $resolution $::env(IMAGE)
}

gui::show draw_picture false
