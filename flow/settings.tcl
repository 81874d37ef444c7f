# ============================================================================
# settings.tcl : layout settings of mcif by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform and libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set nldm         $platform_dir/lib/NLDM

# The RVT cells are read only because the constraints name BUFx4_ASAP7_75t_R
# as the port driver. No stage places one.
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram_256x64.lef]

# SS corner, 0.63 V, 100 C
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs \
    $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $nldm/fakeram_256x128.lib \
    $nldm/fakeram_256x64.lib

# Repair keeps to LVT and to the cells that synthesis may use. SLVT is left
# to the timing repair after the clock tree.
set dont_use_cells {
    *_ASAP7_75t_R *_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

set layout_threads  8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Bounding box of the L-shaped die, W = 2H. The quarter x > W/2, y > H/2 is
# cut away. H is frozen from the first routed layout at 13 taps, which held
# 8,860 um2 of cells and taps beside 18,258 um2 of macros: 48 % of the L core
# needs 56,496 um2, which H = 196.29 um gives with whole rows.
set die_height      196.29
set die_width       [expr {2 * $die_height}]

set site_name       asap7sc7p5t
set site_width      0.054
set row_height      0.27

# Four rows and twenty sites, on both the row and the site grid
set core_margin     1.08

# Macros stand on a 2.16 um grid in y, the common multiple of the row height
# and the M4 pitch, so that their M4 pins sit on tracks.
set macro_grid_y    2.16

set sram_line       fakeram_256x128
set sram_vector     fakeram_256x64
set luma_pattern    *g_luma*
set chroma_pattern  *g_chroma*

set west_band       15.0
set channel_width   12.96
set macro_halo_x    1.08
set macro_halo_y    2.16

# Macros that stand back to back were 40 nm apart after rounding to the site
# grid, which left M4 spacing markers between their obstructions. They now
# stand 1.08 um apart, too narrow for a row, so the gap takes no cells.
set macro_back_gap  1.08

# Row pieces narrower than this hold no useful cell and are removed
set min_row_width   4.32

# Registers of the video-in and vector-link ports in the west band, output
# registers in the south-east corner near the pins of both revisions, and
# the register block east of the vector banks
set west_band_ports {vi_* mv_*}
set output_registers u_output.vo_*
set output_corner   25.0
set register_block  u_regs.*

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The placement check allows 30 um to a tap along both wells. The stock
# pass spaces taps for 24 um, and the floorplan then adds taps until every
# site lies within 25 um of one in its own row.
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    24
set tap_reach       25.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net       VDD
set ground_net      VSS

# Straps below M8 stay sparse for the crossbar's routing. M5 runs at half
# the M6 pitch to give each net two straps in every macro channel. With one,
# the rails at the top of a channel ran 7.5 um to the nearest power strap
# and dropped 3 %.
set rail_width      0.018
set m5_width        0.12
set m5_pitch        5.4
set m6_width        0.288
set m6_pitch        10.8

# M8 and M9 carry power only, so they are dense everywhere
set m8_width        1.6
set m8_pitch        5.4
set m9_width        1.6
set m9_pitch        5.4

# Each macro gets its own M5 straps across its M4 supply pins
set sram_m5_pitch   2.16

# Via arrays that the ASAP7 rules accept above M6
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114

# A full M5 to M8 stack under a 1.6 um M8 strap leaves M6 landings 1.5 um
# tall, over the 640 nm that M6 allows across its direction (M6.W.2), and
# one V7 cut more than V6 cuts, unenclosed on M7 (V7.M7.EN.1). Seven rows
# of cuts keep the landings at 522 nm.
set stack_max_rows  7

# Chip bumps, one 16 um pad per rail every 50 um. The rails alternate along
# each bump row, so both keep the same rows within the L.
set bump_size       16.0
set bump_pitch      50.0
set bump_sample     4.0
set bump_origin(VDD) {25.0 25.0}
set bump_origin(VSS) {50.0 25.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins keep off the layers of the straps that end at the core's edge: M5 and
# M6 would meet a strap end wherever a pin lines up with one.
set pin_layers(west)  {M4}
set pin_layers(east)  {M4}
set pin_layers(north) {M7}
set pin_layers(south) {M7}

set pin_groups {
    video_in  {vi_*}
    vector    {mv_*}
    register  {s_axi_* rst_reg_n}
    video_out {vo_*}
    test      {clk_pix clk_reg rst_pix_n scan_*}
}

# Span of each group along its edge, from the west or south end, in um.
# The last 60 um of the south edge are kept for video out of revision B.
set pin_span(west,video_in)   {30.0 90.0}
set pin_span(west,vector)     {110.0 175.0}
set pin_span(north,register)  {100.0 190.0}
set pin_span(east,video_out)  {5.0 55.0}
set pin_span(south,video_out) [list [expr {$die_width - 55.0}] [expr {$die_width - 5.0}]]
set pin_span(south,test)      {165.0 325.0}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set routing_layer_min M2
set routing_layer_max M7
set clock_layer_min M4

# Width in um by which the notch's routing blockages reach into the core
set notch_margin    0.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# 16 chains within one flop of each other. The clk_reg domain is too small
# for a chain of its own, so one chain shifts its flops first and then
# clk_pix flops, through a lockup latch clocked from the last clk_reg flop's
# clock net. Every other chain holds clk_pix flops only.
set scan_chains     16
set scan_main_domain  clk_pix
set scan_mixed_domain clk_reg
set scan_lockup_cell  DLLx1_ASAP7_75t_L
set scan_lockup_prefix scan_lockup_
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out

# No chain may end on the first stage of a reset synchronizer, nor feed the
# lockup latch from one
set scan_no_end     {*.stage1$*}

# Height of the bands through which a chain zigzags, in um
set scan_band       5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.70 the placer packed the logic into a 100 x 100 um block over the
# crossbar, where repair had too little room: the routed layout needed
# 1,160 more instances and closed 45 ps worse than at 0.50, with 9 % less
# wire at placement.
set place_density   0.50

# ----------------------------------------------------------------------------
# Variant
# ----------------------------------------------------------------------------

# A revision laid out with settings or steps of its own names its variant in
# FLOW_VARIANT. Each stage sources flow/variant_NAME.tcl after its own
# settings, and calls stage_step where a variant may add a step.
proc stage_step {name} {}

proc apply_variant {} {
    if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
        uplevel #0 [list source [file join $::flow_dir variant_$::env(FLOW_VARIANT).tcl]]
    }
}
