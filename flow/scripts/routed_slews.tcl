# Mean slews of a routed netlist

set level $::env(LEVEL)

# Read the typical corner with extracted wires and propagated clocks
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach view [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/${level}_func.sdc

# Average the slews at clock pins and at other input pins
set clock_sum 0.0
set clock_count 0
set data_sum 0.0
set data_count 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {[get_property $pin is_clock]} {
    set clock_sum [expr {$clock_sum + $slew}]
    incr clock_count
  } else {
    set data_sum [expr {$data_sum + $slew}]
    incr data_count
  }
}
puts [format "slews: clock %.4f ns at %d pins, data %.4f ns at %d pins" \
  [expr {$clock_sum / $clock_count}] $clock_count [expr {$data_sum / $data_count}] $data_count]
