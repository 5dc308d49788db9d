# vrs_slice: one of the four replicated grid slices, hardened and signed off alone
kind = "block"
kit = "ihp-sg13g2"

# estimate 24,000 cells; ceiling twice that
cells = 48000

# slice share of the 3% static drop; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# signals on Metal1 to Metal5, supply grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# longest bound on a crossing or asynchronous input
[timing]
max_delay_ns = 3.5

# core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.81
uncertainty_ns = [0.05, 0.235]

# scan clock on the core_clk port, shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at RTL freeze: four SRAMs in a row, 62% utilization
[[goal]]
figure = "die_area_um2"
max = 1420000

# four banks, one two-port macro each
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
