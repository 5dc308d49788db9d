# Timing of a synthesized netlist

set level $::env(LEVEL)
set out $::env(OUT)

# Slow corner, ideal clocks, no wires
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The top links each slice as a black box until the slice has a timing view.
read_verilog $out/synth.v
link_design $level
read_sdc flow/constraints/${level}_func.sdc

# Leave out the widest nets
# Resets and ties that reach hundreds of pins have no buffers until layout builds their trees. Unbuffered, their
# slew of many nanoseconds would hide every other path, so paths through them are not reported here.
foreach net [get_nets *] {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 128 && ![get_property [lindex $loads 0] is_clock]} {
    puts "left out: paths through [get_full_name $net], [llength $loads] loads"
    set_false_path -through $net
  }
}

# Report the worst paths
puts "timing of $level at the slow corner"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_wns
report_tns
report_worst_slack -min
