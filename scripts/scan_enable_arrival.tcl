# Scan enable arrival

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow layout kit.tcl]
set corner $::env(CORNER)
set top_layout_dir $::env(TOP_LAYOUT_DIR)
set slice_layout_dir $::env(SLICE_LAYOUT_DIR)

# Check every input before the long reads
set slice_netlist [file join $slice_layout_dir final.v]
set top_netlist [file join $top_layout_dir final.v]
set slice_spef [file join $slice_layout_dir vrs_slice_$corner.spef]
set top_spef [file join $top_layout_dir lualaba_vrs_$corner.spef]
foreach file [list $cell_lib($corner) $sram_lib($corner) $slice_netlist $top_netlist $slice_spef $top_spef] {
  if {![file readable $file]} {
    puts "scan enable: cannot run, $file is missing"
    exit 2
  }
}

# Read the routed block flat, with each level's extraction
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
read_verilog $slice_netlist
read_verilog $top_netlist
link_design lualaba_vrs
read_spef $top_spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $slice_spef
}

# Time scan_en from a scan_clk edge with ideal clocks, since neither mode times it
create_clock -name tester -period 40 [get_ports scan_clk]
set_input_delay 0 -clock tester [get_ports scan_en]
set_input_transition 0.1 [get_ports scan_en]
set path [lindex [find_timing_paths -unconstrained -from [get_ports scan_en] -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  puts "scan enable: cannot run, no path from scan_en"
  exit 2
}
set settle [expr {40.0 - [get_property $path slack]}]
set endpoint [get_full_name [get_property $path endpoint]]
report_checks -unconstrained -from [get_ports scan_en] -path_delay max -digits 3
puts [format "scan enable: %s corner, settled %.3f ns after a scan_clk edge at the latest, setup included, at %s" \
  $corner $settle $endpoint]
