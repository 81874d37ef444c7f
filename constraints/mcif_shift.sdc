# ============================================================================
# mcif_shift.sdc : scan shift mode constraints
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In scan shift both clock ports are driven at 100 MHz with their rising edges
# together, so the two clocks keep their names and share one waveform.
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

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

# scan_en is left free, so that its tree to the scan flops, the clock gates'
# test enables and the SRAM chip-enable blocking is timed against its port
# budget. The functional paths are timed at the shift period as well.

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets 40 % of the shift period, counted from the mean clock
# arrival at the registers.

source /opt/signoff/sdc.tcl

set pixel [at_mean_arrival clk_pix]
set pixel_inputs [get_ports {vi_valid vi_sof vi_eol vi_data* mv_valid mv_data* scan_in*}]
set pixel_outputs [get_ports {mv_ready vo_valid vo_sof vo_eol vo_data* scan_out*}]
set_input_delay  {*}$pixel -max 4000 $pixel_inputs
set_input_delay  {*}$pixel -min 0    $pixel_inputs
set_output_delay {*}$pixel -max 4000 $pixel_outputs
set_output_delay {*}$pixel -min 0    $pixel_outputs

# scan_en reaches registers of both clocks
set_input_delay  {*}$pixel -max 4000 [get_ports scan_en]
set_input_delay  {*}$pixel -min 0    [get_ports scan_en]

set register [at_mean_arrival clk_reg]
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$register -max 4000 $axi_inputs
set_input_delay  {*}$register -min 0    $axi_inputs
set_output_delay {*}$register -max 4000 $axi_outputs
set_output_delay {*}$register -min 0    $axi_outputs
set_input_delay  {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$register -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter a two-flop synchronizer in
# their own domain. Their wires keep the functional bound, and hold is not
# checked because the synchronizer takes any arrival.
set_max_delay 842 -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]
set_max_delay 1684 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
