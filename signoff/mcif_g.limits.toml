# Panzhihua-MCIF: the specification's limits for the block mcif, revision G,
# the 4K144 speed grade at lower power (4400 x 2250 x 144 = 1.4256 Gpixel/s,
# one pixel per clock). Clocks, port budgets, outline, pins and layers are
# those of revision F; power and cell area are goals of their own.

kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                    # static drop on each supply net

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }

# Clocks: functional mode
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.7014                 # 1.4256 GHz pixel clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.4028                 # 712.8 MHz, divided by two from clk_pix
uncertainty_ns = [0.008, 0.025]

# Clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.025]

# Port budgets: functional mode (shares of revision B: video 50 %,
# vector link and AXI 45.13 % of their clock's period)
[[timing.port]]
name = "vi_*"
modes = ["func"]
input_ns = [0.0, 0.351]

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.317]
output_ns = [0.0, 0.317]

[[timing.port]]
name = "vo_*"
modes = ["func"]
output_ns = [0.0, 0.351]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.633]
output_ns = [0.0, 0.633]

# Port budgets: scan shift, 40 % of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at the block's boundary, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# One pixel per clock; three lines plus at most 40 clocks
[[goal]]
figure = "bench_clocks_per_pixel"
max = 1.0

[[goal]]
figure = "bench_extra_latency"
max = 40

# Outline of revision B: a 392.58 x 196.29 um bounding box, north-east
# quarter notched out
[[goal]]
figure = "die_area_um2"
max = 77060

# Power at SS on the bench workload, with the macro figures above included:
# revision F reads 120.96 mW, of which 53.8 mW are the SRAM clock pins
# switching on every cycle
[[goal]]
figure = "power_mw"
max = 76.0

# Standard-cell area: revision F reads 8,607.9 um2 with 4,573 hold cells
[[goal]]
figure = "cell_area_um2"
max = 8500
