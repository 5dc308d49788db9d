# Slice layout settings

# views
set macro_lefs [list $sram_lef]
foreach corner {slow typ fast} {
  set macro_libs($corner) [list $sram_lib($corner)]
}

# floorplan
# The placement stage adds about 5% of cell area in buffers and sizing, so the core is sized for it.
# Abutting SRAMs break the kit's NBL.c and NW.b1 spacing at their seams, so they stand 4.8 um apart. A wider gap
# would only widen the top's channels, because the top reaches its aspect ratio with its north band.
set utilization 0.62
set place_growth 1.05
set sram_gap 4.8
set sram_end_margin 20.0
set core_margin_x 4.8
set core_margin_y 3.78
set sram_halo_side 5.0
set sram_halo_south 12.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing_tracks 2
set pin_sides {
  west {core_clk core_rst_n slice_id* bc_* cfg_* scan_en scan_in* scan_out*}
  east {ret_* sts_*}
}

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 40.0
set strap_offset 10.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_pattern {*stage1*}
set scan_block_master ""
set scan_block_clock_pin ""

# placement
set first_place_density 0.55
set place_density 0.55
set signal_layer_min Metal2
set signal_layer_max Metal5

# clock tree
# The SRAM clocks lead their read registers by 0.2 to 0.3 ns, tapped from the registers' own branch. The tap aims
# at 0.2 to 0.25 ns, because the routed wires add up to 0.05 ns to the lead.
set cts_cluster_size 8
# The slice keeps the tree of release 1.0, built by the tree builder behind its gates too.
set gate_leaf_buffer ""
set cts_max_skew 0.3
set sram_clock_lead {0.2 0.25}
set sram_clock_delay_cell sg13g2_buf_1
set sram_clock_delay_limit 8
set hold_margin 0.1
set scan_clock_port ""
set shift_hold_margin 0.05

# routing
# The global router keeps back most of Metal2, where the cells' pins crowd, and half of Metal3, so that detailed
# routing finds room. Routing stops after global route where setup misses by more than the limit.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slack_limit 0.15
set antenna_ratio_margin 30
set antenna_blocks {}

# routed timing ECO
# Hold on the routed layout is repaired to 0.12 ns over the flow's extraction in both modes: the hold correlation
# (run record "Hold correlation") found that sign-off's hold slack can fall short of the flow's by up to that much on
# an endpoint, so a smaller margin does not guarantee sign-off's hold. Release 1.1 used 0.05 and 0.1 ns at the top
# and 0.03 ns in the slice.
set eco_hold_margin 0.12
set eco_shift_hold_margin 0.12
set eco_rounds 3

# abstract
set abstract_source final
