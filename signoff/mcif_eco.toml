# ============================================================================
# mcif_eco.toml : sign-off configuration of mcif, revision B
# ============================================================================

include = ["signoff/mcif_eco.limits.toml", "signoff/mcif.limits.toml", "signoff/mcif_bumps.toml"]
design = "design.json"

# clk_reg is clk_pix divided by two outside the block, with its rising edges
# aligned, so the domains are timed together and need no synchronizers.
related_clocks = [["clk_pix", "clk_reg"]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/mcif.v"
def   = "build/eco/mcif.def"
gds   = "build/eco/mcif.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcif_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcif_shift.sdc"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and address bits [1:0] are ignored"

[[allow]]
what   = "unread_input"
names  = [
           "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
           "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
           "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
           "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
           "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
           "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
           "s_axi_wdata[30]", "s_axi_wdata[31]",
           "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register field lies above bit 11, and bits that the register map does not list ignore writes"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch where the mixed chain passes from its clk_reg flops to clk_pix flops; it is transparent while clk_reg is low and only its chain's next scan input reads it"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Scan shift times the functional paths too, with scan_en free, so the
# resets are judged in both modes.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_pix_n", "rst_reg_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset pins, each entering a two-flop synchronizer in its own domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

# The pin move is an ECO on the routed revision A layout: the netlist, the
# clock tree, every cell and fill place and the outline stay as they were.
[frozen]
start  = "build/finish/mcif.def"
keep   = ["logic", "clock_tree", "placement", "base_layers", "outline"]
reason = "revision B moves the video out pins and reroutes their nets only"

# At most 3 % of revision A's standard cells, taps aside, may be added or
# moved, counted together. The bound of 1,645 is 3 % of the 54,843 cells of
# revision A's first layout, and below 3 % of the 55,147 of its layout with
# the repaired vector store.
[[goal]]
figure = "cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 1645
