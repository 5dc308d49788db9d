# Setup and hold slack at the ports of a routed level

# Read the views of one corner
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)

# Read the constraints as after the clock tree, at this corner
set ::clock_tree_built 1
set ::lualaba_vrs_corner $::env(CORNER)
read_sdc $::env(SDC_FILE)

# List the ports that carry no clock, with their worst slack through the port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set output [open $::env(OUTPUT) w]
puts $output "port,direction,setup,hold"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  puts $output "$name,[get_property $port direction],[get_property $port slack_max],[get_property $port slack_min]"
}
close $output
puts "port slacks: [file tail $::env(SDC_FILE)] at $::env(CORNER), written to $::env(OUTPUT)"
