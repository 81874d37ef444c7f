# ============================================================================
# mcif_g.toml : sign-off configuration of mcif, revision G
# ============================================================================

include = ["signoff/mcif_g.limits.toml", "signoff/mcif_bumps.toml"]
design = "designs/mcif_g.json"

# clk_reg is clk_pix divided by two outside the block, with its rising edges
# aligned, so the domains are timed together and need no synchronizers.
related_clocks = [["clk_pix", "clk_reg"]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/rev_g/synth/mcif.v"
def   = "build/rev_g/finish/mcif.def"
gds   = "build/rev_g/finish/mcif.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcif_f_func.sdc"]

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
# Revision G
# ----------------------------------------------------------------------------

# Revision G keeps revision B's pins, their order and the outline, so that a
# chip floorplan made for revision F takes it pin for pin.
[frozen]
start  = "build/eco/mcif.def"
keep   = ["pins", "pin_order", "outline"]
reason = "revision G is revision F's function with gated SRAM clocks, laid out anew at the 4K144 pixel clock for the same chip floorplan, so its pins, their order and the die stay those of revision B"
