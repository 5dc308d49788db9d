# Kit files and cells

set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]

# Read the technology LEF of the flow platform, which sign-off reads too. The kit's own copy names the top via rules
# viaTop1Array and viaTop2Array, so a DEF written against it cannot be read back there.
set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef]
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lef [file join $kit_dir sg13g2_sram lef $sram_master.lef]
set sram_clock_pins {A_CLK B_CLK}

# Wire values and extraction rules of the flow platform
set wire_rc_script [file join $platform_dir setRC.tcl]
set extraction_rules [file join $platform_dir IHP_rcx_patterns.rules]

# Corner spread of the wires, capacitance and resistance over nominal, from the kit's minimum and maximum rule sets
# (total capacitance of the routed slice 394.5, 443.8 and 494.2 pF; Metal1 sheet resistance 0.537, 0.694 and 0.852)
set rc_corner_scale(slow) {1.114 1.227}
set rc_corner_scale(typ) {1.0 1.0}
set rc_corner_scale(fast) {0.889 0.773}

# Liberty by corner
set cell_lib(slow) [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
set cell_lib(typ) [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib]
set cell_lib(fast) [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lib(slow) [file join $kit_dir sg13g2_sram lib ${sram_master}_slow_1p08V_125C.lib]
set sram_lib(typ) [file join $kit_dir sg13g2_sram lib ${sram_master}_typ_1p20V_25C.lib]
set sram_lib(fast) [file join $kit_dir sg13g2_sram lib ${sram_master}_fast_1p32V_m55C.lib]

# Site, supplies and tracks
set site_name CoreSite
set power_net VDD
set ground_net VSS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan twins, lockup latch and tie
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set tie_high_pin L_HI
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO
# Local tie cells: a constant net gets one tie cell for each group of at most tie_loads neighbouring loads, whose box
# spans at most tie_reach um of half perimeter, with the tie cell at the box's centre. The tie cells have no timing
# arcs, so only the library's default limits bind them: fanout 8 and 0.3 pF. Eight loads of about 5 fF and a star of
# eight wires of at most 50 um each (half the box's half perimeter, about 0.2 fF/um on Metal2) come to about 0.12 pF,
# well under 0.3 pF. The buffers and inverters that the timing-driven
# placement put on constant nets (constant_buffer_cells, constant_inverter_cells) are taken out first.
# The first trial (run ties-local-1) made the local ties before the timing-driven placement; its top missed setup by
# 3.985 ns at placement. They are now made after it, once the fences are down, and that placement stays as it was.
set tie_localize 1
set tie_loads 8
set tie_reach 100.0
set constant_buffer_cells {sg13g2_buf_*}
set constant_inverter_cells {sg13g2_inv_*}

# Spare groups: kind, cell, count. Two scan flip-flops with reset, a clock gate with test enable, two NAND2, two NOR2,
# two inverters, a 2:1 mux, an AOI22, an OAI21, an XOR2 and a 4x buffer: 36 inputs. The tie-high takes the
# flip-flops' resets and the NAND and inverter inputs (8 loads); the four tie-lows take the other 28 (7 each).
# The flip-flops stay free of dont_touch, which would stop the clock tree builder; every other cell is held.
set spare_group_cells {
  sdff sg13g2_sdfrbpq_1 2
  cg sg13g2_slgcp_1 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1
  aoi22 sg13g2_a22oi_1 1
  oai21 sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_4 1
}
set spare_high_pins {sg13g2_sdfrbpq_1/RESET_B sg13g2_nand2_1/* sg13g2_inv_1/*}
set spare_tie_lows 4
set spare_free_cells {sg13g2_sdfrbpq_1}
# Every standard cell of a band or of the slice's logic rows lies within spare_reach um of a group; the grid keeps
# spare_margin um of that for the spread of a group's cells about its grid point.
set spare_reach 200.0
set spare_margin 20.0

# Antenna diode and fillers
# Decap cells are left out of the fill, because they break rule M1.b of the kit's DRC deck.
set antenna_cell sg13g2_antennanp
set antenna_pin A
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Buffer behind a clock port, and the clock mux that a clock passes first
set clock_port_buffer sg13g2_buf_8
set clock_mux_cell sg13g2_mux2_*
set clock_mux_output X

# Cells that a clock passes on its way from the root to a register
set clock_path_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

# Repairs may not use clock gates, the bus keeper, antenna diodes or filler
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
