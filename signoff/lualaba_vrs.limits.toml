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

# outline of release 1.0, which chip integration holds: 3464.16 x 2309.58 um, 1.5:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 8000000
max = 8001500

# release 1.1, clock gating throughout: 186.7 mW at release 1.0, 75.8 mW of it in the top's own cells
[[goal]]
figure = "power_mw"
max = 170

# release 1.1: the gated groups' enable multiplexers go; 1.212 mm2 of the top's own cells at release 1.0
[[goal]]
figure = "cell_area_um2"
max = 1170000

# power comes from the sustained workload run at pitch 2 x 2
[power]
workload = "test=workload"

# the slices' memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
