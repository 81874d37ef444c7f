# ============================================================================
# chains.tsv : spare flops of revision E joined to scan chains
# ============================================================================
# Spare flop, the chain's flop that it follows, the flop that then follows
# it, and the scan enable net of its SE pin. The spare takes the first
# flop's output on SI, and its own output drives the next flop's SI.

spare_31_flop   u_filter.g_tap[1].u_resampler.tap[13]$_DFF_P_   u_filter.g_tap[1].u_resampler.tap[12]$_DFF_P_   net896
spare_26_flop   u_filter.g_tap[1].u_resampler.tap[10]$_DFF_P_   u_filter.g_tap[1].u_resampler.tap[9]$_DFF_P_    net896
spare_25_flop   u_line_store.col_first$_SDFF_PP0_               u_filter.u_vector_stage.input_valid$_SDFF_PP0_  net483
spare_24_flop   u_line_store.chroma_tag_first[1]$_SDFF_PP0_     u_output.delay_wrap[3]$_DFF_P_                  net436
spare_37_flop   u_regs.cfg_margin[8]$_SDFFE_PP0P_               u_regs.cfg_margin[9]$_SDFFE_PP0P_               net356
