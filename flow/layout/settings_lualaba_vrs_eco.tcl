# Top layout settings for the phase offset ECO

source [file join $flow_dir settings_lualaba_vrs.tcl]

# patch
set eco_scan_master_map $scan_flop_map
set eco_gate_leaf_registers 5
set eco_max_fanout 8
set eco_place_density 0.62
# Cells of the patch may move this far (um) from the place their connections give them when they are legalized
# among the locked cells.
set eco_max_displacement {300 100}
# The splice takes a link of one chain whose both ends lie in the north band, above the slice stack.
set eco_chain_band_modules {u_regs.* u_sweep.*}

# timing of the patch
# The new paths are repaired at placement to this setup margin over the flow's estimate, and again once routed to the
# second margin over the flow's extraction. With neither, the sine path read +0.318 ns after repair, +0.094 ns routed
# and -0.233 ns in the flat timing check, whose slow corner scales the wires as sign-off does: 0.33 ns lie between
# the flow's extraction and that check. With 0.65 ns at placement alone it read +0.711 ns at global route and
# +0.099 ns routed.
set eco_setup_margin 0.65
set eco_routed_setup_margin 0.4
# Routing stops after global route where a new path misses setup at slow by more than this.
set eco_route_slack_limit 0.0

# routing
set eco_antenna_rounds 3

# routed timing ECO
# Hold is repaired to 0.12 ns over the flow's extraction in both modes, the largest difference between the flow's and
# sign-off's hold slack measured on release 1.1's signed-off top (run record "Hold correlation of the routed top").
set eco_hold_margin 0.12
set eco_shift_hold_margin 0.12

# reports
set eco_gate_name u_sweep.u_offset_gate.u_cell
set eco_new_register_pattern {u_sweep.phase_offset*}
