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

# outline of release 1.0 (2806.08 x 495.18 um): four SRAMs in a row, 62% utilization; a later release makes it no larger
[[goal]]
figure = "die_area_um2"
max = 1389600

# release 1.3, a new layout with spare groups: release 1.0's 27.7 mW, with 1% for the new clock tree and repairs,
# since the spares add leakage only
[[goal]]
figure = "power_mw"
max = 28.0

# release 1.3: release 1.0's 0.2735 mm2 plus 2% for about 13 spare groups of 300 um2 and the new layout's repairs
[[goal]]
figure = "cell_area_um2"
max = 279000

# power comes from the sustained workload run
[power]
workload = "test=workload"

# four banks, one two-port macro each
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
