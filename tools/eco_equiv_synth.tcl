# Synthesis of the top with no write to PHASE_OFFSET

lassign $argv out
set sources [lrange $argv 1 end]
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Slow corner cells, then the memory macro
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Cells as in the top's own synthesis
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers under their RTL names, so that the proof can pair most of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources, with the slices as boxes compared at their pins
read_rtl -top vrs_no_offset_write -ignore_assertions -blackbox vrs_slice $sources
set_reset_inputs {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}

# Build with no timing goal, since only the function is compared
synthesize

write_netlist -flat -paths $out/synth.v
puts "synthesis of vrs_no_offset_write done: [llength [get_cells *]] cells"
