# ============================================================================
# ungated.txt : registers of revision E kept off clock gates
# ============================================================================
# REL_MIN loads through a multiplexer on a clk_reg leaf (revision C). The
# spare flops of revision E stand on the free-running leaves where the
# islands put them, since a metal-only change adds no clock gate.

u_regs.cfg_rel_min
spare_24_flop
spare_25_flop
spare_26_flop
spare_31_flop
spare_37_flop
