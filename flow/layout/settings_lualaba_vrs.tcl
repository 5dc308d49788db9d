# Top layout settings

# views
set slice_master vrs_slice
set slice_dir [file normalize $::env(SLICE_LAYOUT_DIR)]
set macro_lefs [list [file join $slice_dir $slice_master.lef]]
foreach corner {slow typ fast} {
  set macro_libs($corner) [list [file join $slice_dir ${slice_master}_$corner.lib]]
}

# floorplan
# Each band is sized for its cells at the slices' utilization, with room for the placement stage's buffers. A cell
# goes to the first band whose modules match it, and to the west band if none does. The normalizer is split: each
# divider lane stands beside its slice with the registers that take that slice's records, so only quotients, half
# as many wires as the records, run up to the output stage in the northeast corner. The alignment FIFOs stand with
# the output stage, where the north band has rows to spare, because beside the lanes they would widen the east band
# and the die. Its other cells follow most of their neighbours.
source [file join $flow_dir outline.tcl]
# Chip integration holds release 1.0's outline, 3464.16 x 2309.58 um. Gating shrank the bands' cell area, and the
# die would otherwise shrink with it.
set die_height_min 2309.58
set band_order {east north northeast}
set east_band_modules {u_normalizer.g_lane*.u_divider* u_normalizer.g_lane*.first_quotient* u_normalizer.g_lane*.second_due*
  u_normalizer.step_valid* u_normalizer.second_valid* u_normalizer.first_record* u_normalizer.second_record*}
set north_band_modules {u_regs.* u_sweep.*}
set northeast_band_modules {u_normalizer.fifo_data* u_normalizer.skid_* u_normalizer.vox_* u_normalizer.read_pointer*
  u_normalizer.write_pointer* u_normalizer.second_beat* u_normalizer.g_lane*.storage* u_normalizer.g_lane*.write_index*
  u_normalizer.g_lane*.read_index* u_normalizer.g_lane*.count*}
set split_modules {u_normalizer.*}
# Cell names keep the netlist's escaped brackets, so the pattern matches a backslash ahead of each bracket.
set bundle_copy_pattern {u_weight.g_copy\\\[%d\\\].*}
set slice_reset_pattern {g_slice_reset\\\[%d\\\].*}
set slice_reset_pin core_rst_n
set band_utilization 0.62
set place_growth 1.12
set slice_halo 5.0
set core_margin_x 4.8
set core_margin_y 3.78
set core_clock_pin_offset 20.0

# pins
# Every signal pin stands where release 1.0's abstract has it, read from the summary that the release pin check
# also reads. The sides below then place no pin.
set released_pins_file [file join $flow_dir .. .. tests cases release_pins lualaba_vrs_1.0.txt]
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing_tracks 2
set pin_sides {
  west {core_rst_n rx_*}
  north {reg_* stage_pos* sweep_pulse}
  east {vox_*}
  south {scan_clk test_mode scan_en scan_in* scan_out*}
}

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 40.0
set strap_offset 10.0
set cross_strap_layer TopMetal2
set cross_strap_width 4.0
set cross_strap_pitch 40.0
set cross_strap_offset 10.0

# scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_pattern {*stage1*}
set scan_block_master $slice_master
set scan_block_clock_pin core_clk

# placement
set first_place_density 0.55
set place_density 0.55
set signal_layer_min Metal2
set signal_layer_max Metal5

# clock tree
set cts_cluster_size 8
# Each clock gate drives its registers through at most one level of these buffers, eight registers each.
set gate_leaf_buffer sg13g2_buf_4
# A gate with more registers than this, or with registers spread further than gate_direct_span (um, half
# perimeter), drives them through leaf buffers. Four registers 295 um apart on one gate copy reached 256.75 ps of
# clock slew at the typical corner, against the limit of 150.
set gate_direct_sinks 4
set gate_direct_span 100.0
# A gate drives at most this many leaf buffers; a gate with more leaves is copied. The gate cell comes in one
# drive strength, and in release 1.1's first layout its lead over its registers at the slow corner grew with its
# leaves: 0.42 ns (median) with two, 0.70 ns with four, 0.88 ns with eight, where the plan asks about 0.3 ns.
set gate_leaves 2
# A leaf whose registers spread further than this, in um of half perimeter, is split. Seven registers of one
# elastic buffer entry stood 800 um apart on one leaf, with 150.2 ps of slew at the typical corner.
set gate_leaf_span 300.0
# The lanes' clock muxes stand amid their lanes' clock sinks when the trees are built.
set clock_mux_move_pattern {g_lane*u_rx_clock_mux*}
set cts_max_skew 0.5
set hold_margin 0.05
# The scan clock enters apart from the core clock and reaches every domain through its clock mux.
set scan_clock_port scan_clk
# Shift hold is repaired on placement estimates only. The fast corner's extraction takes up to 0.12 ns more than
# the estimate on the paths between the core and lane trees, which a margin of 0.05 ns left 0.112 ns short.
set shift_hold_margin 0.15
# The first synchronizer stages of the Gray buses from the core into the lanes, which get one delay cell a bit
set gray_hold_pattern {g_lane*.u_buffer.u_read_sync.stage1*}
set gray_hold_cell sg13g2_dlygate4sd3_1

# routing
# The slices' west pins stand end to end, with a diode beside each, so the band's edge needs more Metal2 and Metal3
# than the slice keeps back. Routing stops after global route where setup misses by more than the limit.
set route_layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set route_slack_limit 0.15
set antenna_ratio_margin 30
set antenna_blocks [list $slice_master]

# routed timing ECO
# Hold on the routed layout is repaired to 0.12 ns over the flow's extraction in both modes: the hold correlation
# (run record "Hold correlation") found that sign-off's hold slack can fall short of the flow's by up to that much on
# an endpoint, so a smaller margin does not guarantee sign-off's hold. Release 1.1 used 0.05 and 0.1 ns at the top
# and 0.03 ns in the slice.
set eco_hold_margin 0.12
set eco_shift_hold_margin 0.12
set eco_rounds 3
set abstract_source final
