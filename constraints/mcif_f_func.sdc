# ============================================================================
# mcif_f_func.sdc : functional mode constraints of revision F
# ============================================================================
# Times in ps, capacitance in fF.
#
# Revision F is the 4K144 speed grade: 4400 x 2250 pixels at 144 frames a
# second, 1.4256 Gpixel/s at one pixel per clock. Every interface keeps the
# share of the period that revision B gives it: video in and video out half
# of the pixel period, the vector link and the register interface 45.13 % of
# their clock's period. Margins, derates, drivers and loads are those of
# revisions A to E.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_pix -period 701.4 [get_ports clk_pix]

# clk_reg is divided from clk_pix in the chip's clock generator with its rising
# edges aligned, so the two domains are timed together as master and divided
# clock. The generated clock stands at its own port because the divider lies
# outside the block, and the timer's warning that no path leads to it from
# clk_pix is expected.
create_generated_clock -name clk_reg -source [get_ports clk_pix] -divide_by 2 \
    [get_ports clk_reg]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may be skewed by up to 20 ps either way at the chip, so
# every path between the domains carries that on top of the common margin.
set_clock_uncertainty -from [get_clocks clk_pix] -to [get_clocks clk_reg] -setup 45
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk_pix] -setup 45
set_clock_uncertainty -from [get_clocks clk_pix] -to [get_clocks clk_reg] -hold  28
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk_pix] -hold  28

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In the functional mode scan_en is held low. Every scan flop then takes its
# data input, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the registers.

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pix]

# Video in, 50 % of the pixel period
set_input_delay {*}$pixel -max 351 [get_ports {vi_valid vi_sof vi_eol vi_data*}]
set_input_delay {*}$pixel -min 0   [get_ports {vi_valid vi_sof vi_eol vi_data*}]

# Vector link, 45.13 % of the pixel period
set_input_delay  {*}$pixel -max 317 [get_ports {mv_valid mv_data*}]
set_input_delay  {*}$pixel -min 0   [get_ports {mv_valid mv_data*}]
set_output_delay {*}$pixel -max 317 [get_ports mv_ready]
set_output_delay {*}$pixel -min 0   [get_ports mv_ready]

# Video out, 50 % of the pixel period
set_output_delay {*}$pixel -max 351 [get_ports {vo_valid vo_sof vo_eol vo_data*}]
set_output_delay {*}$pixel -min 0   [get_ports {vo_valid vo_sof vo_eol vo_data*}]

# Register interface, 45.13 % of the register clock's period
set register [at_mean_arrival clk_reg]
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$register -max 633 $axi_inputs
set_input_delay  {*}$register -min 0   $axi_inputs
set_output_delay {*}$register -max 633 $axi_outputs
set_output_delay {*}$register -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter a two-flop synchronizer in
# their own domain. Their wires are bounded to one period of that domain, and
# hold is not checked because the synchronizer takes any arrival.
set_max_delay 701.4  -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]
set_max_delay 1402.8 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# These ports carry data only in scan shift, which the shift mode times. They
# keep a delay here at the shift share of the period (40 %) so that no port
# is left without one.

set_input_delay  {*}$pixel -max 281 [get_ports scan_in*]
set_input_delay  {*}$pixel -min 0   [get_ports scan_in*]
set_output_delay {*}$pixel -max 281 [get_ports scan_out*]
set_output_delay {*}$pixel -min 0   [get_ports scan_out*]

# scan_in feeds only scan inputs, which scan_en = 0 deselects, and scan_out is
# unspecified in the functional mode (interface specification, section 1).
# The timer still checks the scan inputs against the clock, so both paths are
# cut here rather than closed at the functional period.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
