# Sarez-SCC sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 31000                      # the planned 31,000 cells (the requirements, "Size")

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, by mode
[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 6.734             # 148.5 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz on the pix_clk port
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.2]

# Port budgets, by interface and mode
[[timing.port]]
name   = "*_clk"
driver = "sg13g2_buf_4"            # pix_clk from the chip spine, ring_clk from the ring

[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 2.7]
driver   = "sg13g2_buf_2"

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 40

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_2"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name       = "*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_2"
load_ff    = 20

# Throughput and latency, from the workload bench
[[goal]]
figure = "bench_pixels_per_clock"
min    = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 24

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Outline at RTL freeze: 2:1 rectangle at 50% starting utilization
# (521,381 um2 of cells after scan and 593,862 um2 of SRAM give a
# 2139.84 x 1069.74 um die, 2,289,064 um2)
[[goal]]
figure = "die_area_um2"
min    = 2266000
max    = 2290000

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.98
max    = 2.02
