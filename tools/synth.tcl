# ============================================================================
# synth.tcl : gatesyn synthesis of mcif
# ============================================================================
# gatesyn tools/synth.tcl OUT FILE_LIST SDC THREADS TOP [UNGATED]

lassign $argv out file_list sdc threads top ungated
set nldm    $::env(PLATFORM_DIR)/lib/NLDM
set sdc_dir /opt/signoff

file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner. LVT comes first, so it sets the units and gives the flops and the
# clock gates. SLVT stays out of synthesis and is left to timing repair.
read_liberty \
    $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# The port driver of the constraints is an RVT buffer. Its library is read for
# that cell alone and barred below.
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SRAM macros last, as their units must not set the design's.
read_liberty $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop must have a scan twin for the swap after the floorplan: the
# rising-edge DFFHQN sizes map to SDFH. DFFHQx4, the falling-edge, set-reset
# and latch cells have none. Scan flops come only from that swap.
set no_scan_twin {DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Clock gates are inferred as ICGx1 only, the cell of the RTL's own gates.
set other_gates {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# The ASAP7 platform of the open flow bars the fractional-drive cells.
set platform_bar {*x1p*_ASAP7* *xp*_ASAP7*}

set_dont_use [concat $no_scan_twin $other_gates $platform_bar *_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
foreach line [split [read [open $file_list]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
read_rtl -top $top -include rtl {*}$sources
set_reset_inputs {rst_pix_n rst_reg_n}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their names and are neither joined nor dropped when constant,
# so that sign-off can pair them with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register banks with an enable get clock gates on top of the RTL's own.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# Registers that a layout change adds keep their load-enable multiplexers,
# one name a line, since no clock gate can be added to a routed layout.
if {$ungated ne ""} {
    set names {}
    foreach line [split [read [open $ungated]] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names $line
        }
    }
    set_clock_gating -except $names
}

read_sdc -read_dir $sdc_dir $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

report_results       > $out/results.rpt
report_estimate      > $out/estimate.rpt
report_cell_usage    > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_cell_counts -netlist $out/$top.v -top $top $out/counts.rpt
