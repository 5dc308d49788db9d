# lualaba_vrs: the top level, with four hardened slices
kind = "block"
kit = "ihp-sg13g2"

# estimate 32,000 cells of its own; ceiling twice that
cells = 64000

# top share of the 3% static drop; each slice holds the other 1%
[limits]
ir_drop_pct = 2.0

# signals on Metal1 to Metal5, supply on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Gray pointer buses and the sweep pulse
[timing]
max_delay_ns = 3.5

# core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.81
uncertainty_ns = [0.05, 0.235]

# lane clocks, functional mode
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan clock, shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lane words on their own rx clock
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 11.0]

# voxel stream to the DMA
[[timing.port]]
name = "vox_data*"
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "vox_valid"
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "vox_ready"
modes = ["func"]
input_ns = [0.0, 3.5]

# stage position
[[timing.port]]
name = "stage_pos*"
modes = ["func"]
input_ns = [0.0, 3.9]

# register port, request and acknowledge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# sustained rate: four pixels in every core cycle in which input waits
[[goal]]
figure = "bench_mpixel_per_s"
min = 512

# outline at RTL freeze: 1.5:1, four slices at 62% utilization, channels of at most 60 um, bands for the top's logic
[[goal]]
figure = "die_area_um2"
max = 8300000

# the slices' memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
