# ============================================================================
# connections.tsv : pins of revision E connected in metal
# ============================================================================
# Instance, pin and the net it is connected to. A spare input leaves its tie
# net, a pin of the routed layout leaves its old net, and a net that the
# layout lacks is made. Every other pin keeps its net.

# Block with a nonzero reliability below REL_MIN, island 31
spare_31_nor2     A    _044780_
spare_31_nor2     B    _044777_
spare_31_nor2     Y    eco_rel_zero_low
spare_31_oai22    A1   _044778_
spare_31_oai22    A2   _044776_
spare_31_oai22    B1   _044778_
spare_31_oai22    B2   _044776_
spare_31_oai22    Y    eco_rel_zero_high
spare_31_aoi21    A1   eco_rel_zero_low
spare_31_aoi21    A2   eco_rel_zero_high
spare_31_aoi21    B    _044783_
spare_31_aoi21    Y    eco_rel_below

# Block start, island 25
spare_25_nand2    A    _014401_
spare_25_nand2    B    _014402_
spare_25_nand2    Y    eco_block_start_low
spare_25_oai21    A1   _010731_
spare_25_oai21    A2   _010731_
spare_25_oai21    B    _010875_
spare_25_oai21    Y    eco_block_start_high
spare_25_nor2     A    eco_block_start_low
spare_25_nor2     B    eco_block_start_high
spare_25_nor2     Y    eco_block_start

# u_filter.rel_low_seen, island 31
spare_31_nand2    A    eco_block_start
spare_31_nand2    B    eco_rel_below
spare_31_nand2    Y    eco_seen_low
spare_31_inv      A    eco_seen_low
spare_31_inv      Y    eco_seen_next
spare_31_flop     D    eco_seen_next
spare_31_flop     QN   eco_seen_n

# Pixel-domain reset of the status bit, island 25
spare_25_inv      A    _014143_
spare_25_inv      Y    eco_status_reset

# u_frame.set_recent[5], island 25
spare_25_aoi21    A1   eco_status_reset
spare_25_aoi21    A2   eco_status_reset
spare_25_aoi21    B    eco_seen_n
spare_25_aoi21    Y    eco_recent_next
spare_25_flop     D    eco_recent_next
spare_25_flop     QN   eco_recent_n

# u_frame.set_older[5], island 24
spare_24_nor2     A    eco_status_reset
spare_24_nor2     B    eco_recent_n
spare_24_nor2     Y    eco_older_next
spare_24_flop     D    eco_older_next
spare_24_flop     QN   eco_older_n

# u_frame.status[5], island 26
spare_26_nand2    A    eco_recent_n
spare_26_nand2    B    eco_older_n
spare_26_nand2    Y    eco_clear_guard
spare_26_nor2     A    eco_clear_n
spare_26_nor2     B    eco_clear_guard
spare_26_nor2     Y    eco_clear_ok
spare_26_mux      A1   eco_status_n
spare_26_mux      A2   eco_status_n
spare_26_mux      B1   eco_clear_ok
spare_26_mux      B2   eco_clear_ok
spare_26_mux      Y    eco_status_release
spare_26_aoi21    A1   eco_seen_n
spare_26_aoi21    A2   eco_status_release
spare_26_aoi21    B    eco_status_reset
spare_26_aoi21    Y    eco_status_next
spare_26_flop     D    eco_status_next
spare_26_flop     QN   eco_status_n
spare_26_inv      A    eco_status_n
spare_26_inv      Y    eco_status

# u_regs.status_clear[5], island 37
spare_37_nor2     A    _000036_
spare_37_nor2     B    net1080
spare_37_nor2     Y    eco_clear_data
spare_37_nand2    A    _014608_
spare_37_nand2    B    eco_clear_data
spare_37_nand2    Y    eco_clear_low
spare_37_inv      A    eco_clear_low
spare_37_inv      Y    eco_clear_next
spare_37_flop     D    eco_clear_next
spare_37_flop     QN   eco_clear_n

# STATUS bit 5 into the read data, island 37
spare_37_mux      A1   _044645_
spare_37_mux      A2   _044645_
spare_37_mux      B1   _044575_
spare_37_mux      B2   eco_status
spare_37_mux      Y    eco_read_status
_074501_          C    eco_read_status

# REVISION 0x45 in INFO bits 16, 18 and 22, island 40
spare_40_mux      A1   _014529_
spare_40_mux      A2   _014518_
spare_40_mux      B1   _014529_
spare_40_mux      B2   _014526_
spare_40_mux      Y    eco_read_id_info
spare_40_nand2    A    _014526_
spare_40_nand2    B    _014529_
spare_40_nand2    Y    eco_read_info_low
spare_40_inv      A    eco_read_info_low
spare_40_inv      Y    eco_read_info
u_regs.s_axi_rdata[16]$_DFFE_PP_    D    eco_read_id_info
u_regs.s_axi_rdata[22]$_DFFE_PP_    D    eco_read_id_info
u_regs.s_axi_rdata[18]$_DFFE_PP_    D    eco_read_info
