# ============================================================================
# registers.txt : registers of the revision C change
# ============================================================================
# Each line names a register of the changed RTL, as the source names it, and
# whether the routed layout of revision B holds it already (changed) or not
# (new). The ECO takes the fan-in cone of each one from the new synthesis.

# REL_MIN decode, read-back and response
changed  u_regs.s_axi_bresp
changed  u_regs.s_axi_rresp
changed  u_regs.s_axi_rdata[0]
changed  u_regs.s_axi_rdata[1]
changed  u_regs.s_axi_rdata[2]
changed  u_regs.s_axi_rdata[3]
new      u_regs.cfg_rel_min

# Shadow copy and line copy
new      u_frame.rel_min
new      u_filter.line_rel_min

# Reliability weight of the block
changed  u_filter.u_boost.block_weight
