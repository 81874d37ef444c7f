# ============================================================================
# mcif_b_func.sdc : functional mode constraints of revision B
# ============================================================================
# Times in ps, capacitance in fF.

# Revision B keeps every constraint of revision A
source constraints/mcif_func.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# With the display output neighbour moved south, video in and video out take
# half of the period outside the block.

set pixel [at_mean_arrival clk_pix]

# Video in
set_input_delay {*}$pixel -max 421 [get_ports {vi_valid vi_sof vi_eol vi_data*}]

# Video out
set_output_delay {*}$pixel -max 421 [get_ports {vo_valid vo_sof vo_eol vo_data*}]
