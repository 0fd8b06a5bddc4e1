# ------------------------------------------------------------------------------
# fescue_dfm.limits.toml : sign-off limits of the Fescue-DFM block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 220000              # ceiling, twice the planned 110,000 cells

[limits]
ir_drop_pct = 3             # static drop per rail

[routing]
top_layer        = "TopMetal1"   # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.843        # bound on every crossing, one core period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.843      # 127.5 MHz pixel clock
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 20.0       # 50 MHz APB clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0       # 25 MHz scan shift
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 40.0       # 25 MHz scan shift
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["capture"]
period_ns      = 40.0       # scan capture at the 25 MHz scan clock
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["pclk"]
modes          = ["capture"]
period_ns      = 40.0       # scan capture at the 25 MHz scan clock
uncertainty_ns = [0.05, 0.6]

# ------------------------------------------------------------------------------
# Ports in functional mode
# ------------------------------------------------------------------------------

# Pixel input, north edge
[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 3.1]
driver   = "sg13g2_buf_4"

# Result port, south edge
[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# APB and interrupt, west edge, from across the die
[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# Every other port in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained throughput from the workload run of the testbench
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 2.0

# Die area of the outline frozen at RTL freeze: 4738.08 x 1184.40 um, a 4:1
# rectangle at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 5611782

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The activity comes from the testbench's workload run: four frames of growing
# blur at two pixels per cycle with the minimum frame gap, over the whole run.
[power]
workload = "test=workload"

# Power at the typical corner on that workload: about 10% below the 223.7 mW
# of release 1.1's layout
[[goal]]
figure = "power_mw"
max    = 200.0
