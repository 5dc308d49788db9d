# Kit files and cells

set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_tech.lef]
set cell_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef]
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lef [file join $kit_dir sg13g2_sram lef $sram_master.lef]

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

# Cells that a clock passes on its way from the root to a register
set clock_path_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

# Repairs may not use clock gates, the bus keeper, antenna diodes or filler
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
