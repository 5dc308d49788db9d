# Synthesis of one level

lassign $argv level out sdc
set sources [lrange $argv 3 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# Slow corner cells, then the memory macro
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the process, not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Cells left to layout
# Scan flip-flops and lockup latches are placed by the scan step, hold buffers by repair, and clock gates only where
# the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Keep every register under its RTL name with its own polarity. The four bundle copies and the per-slice reset
# registers are equal by design and must stay apart, one beside each slice.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units per module, grouped after optimization across their borders
set_keep_hierarchy -all -across

# Sources
# The slices are hardened apart, so the top keeps each one as an instance of its own.
if {$level eq "lualaba_vrs"} {
  read_rtl -top $level -ignore_assertions -blackbox vrs_slice $sources
  set_reset_inputs {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}
} else {
  read_rtl -top $level -ignore_assertions $sources
  set_reset_inputs core_rst_n
}

# Functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize

# Netlist and reports
write_netlist -flat -paths $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt

# Count cells by unit
# A unit is the first instance below the top; cells of the top itself count as "top".
# A black box counts alone, with no area.
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  regexp {^([^./]+)[./]} $name -> unit
  if {[get_property $cell area] eq ""} {
    set unit $name
  }
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set buffers($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  incr buffers($unit) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area($unit) [expr {$area($unit) + $cell_area}]
  }
}
set report [open $out/synth_units.rpt w]
puts $report [format "%-24s %8s %8s %12s" unit cells buffers area_um2]
foreach unit [lsort [array names cells]] {
  puts $report [format "%-24s %8d %8d %12.1f" $unit $cells($unit) $buffers($unit) $area($unit)]
}
close $report
puts "synthesis of $level done: [llength [get_cells *]] cells"
