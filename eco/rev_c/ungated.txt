# ============================================================================
# ungated.txt : registers of revision C kept off clock gates
# ============================================================================
# REL_MIN is loaded through a multiplexer on an existing clk_reg leaf, since
# the ECO may add no clock gate.

u_regs.cfg_rel_min
