# ============================================================================
# paths.txt : timing paths of the revision C change
# ============================================================================
# Name, start registers, end registers

shadow_load      u_regs.cfg_rel_min*       u_frame.rel_min*
line_copy        u_frame.rel_min*          u_filter.line_rel_min*
rel_min_to_gain  u_filter.line_rel_min*    u_filter.u_boost.block_weight*
read_back        u_regs.cfg_rel_min*       u_regs.s_axi_rdata*
