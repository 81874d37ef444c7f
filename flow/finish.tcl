# ============================================================================
# finish.tcl : fill, final layout, netlist and parasitics
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set results $::env(RESULTS)
set start [clock seconds]

set_thread_count $layout_threads

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Decap cells first, largest first, then plain fillers, in both Vt so that
# each gap takes the implant of its neighbours. The decaps carry M1 shapes
# that can meet routed pin access, so the router's check below runs on the
# filled layout.
set fill_cells {
    DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL
    FILLER_ASAP7_75t_L    FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL   FILLERxp5_ASAP7_75t_SL
}

apply_variant

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $::env(INPUT)
define_scenes
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The routing blockages over the notch are taken out, since the notch belongs
# to the chip. The routing check of sign-off finds any wire left in it.
set die [$block getDieArea]
set notch_inset [expr {round($notch_margin * [$block getDbUnitsPerMicron])}]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2 - $notch_inset}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2 - $notch_inset}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
        odb::dbObstruction_destroy $obstruction
    }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $results/drc.rpt

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

write_db  $results/mcif.odb
write_def $results/mcif.def
write_verilog -remove_cells $fill_cells $results/mcif.v

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners get the same
# extracted wires and differ by their libraries alone.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $results/mcif_$corner.spef
}
read_spef $results/mcif_slow.spef
read_constraints
write_sdc -mode func $results/mcif.sdc
write_sdc -mode shift $results/mcif_shift.sdc

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set fill 0
foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        incr fill
    }
}

write_report $results/finish.rpt [list \
    "fill cells"          $fill \
    "pins over a limit"   [limit_violations $results/limits.rpt] \
    "DRC markers"         [count_entries $results/drc.rpt] \
    "run time (s)"        [expr {[clock seconds] - $start}]]
