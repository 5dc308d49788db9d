# Gray pointer arrivals at one corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow layout]]
set design lualaba_vrs
source [file join $flow_dir kit.tcl]
source [file join $flow_dir settings_$design.tcl]
set corner $::env(CORNER)
set def_file $::env(DEF_FILE)
set output $::env(OUTPUT)

# Read the views of one corner and the placed or routed top
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
puts "gray: reading $def_file at the $corner corner"
read_def $def_file

# The constraints propagate the clocks once a tree is built
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc [file join $flow_dir .. constraints ${design}_func.sdc]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics from the extraction where it exists, else estimated from the placement
source $wire_rc_script
if {$::env(SPEF_FILE) ne ""} {
  puts "gray: parasitics from $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
} else {
  puts "gray: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Pair every first synchronizer stage of a buffer pointer with the Gray register that launches it
set bits {}
foreach cell [get_cells *.u_buffer.u_*_sync.stage1*] {
  set name [get_full_name $cell]
  if {![regexp {^g_lane\[(\d+)\]\.u_buffer\.u_(write|read)_sync\.stage1\[(\d+)\]} $name -> lane direction bit]} {
    continue
  }
  set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set starts [get_fanin -to $data_pin -startpoints_only -flat]
  if {[llength $starts] != 1} {
    puts "gray: FAIL, $name/D has [llength $starts] start points"
    exit 1
  }
  lappend bits [list $lane $direction $bit $data_pin $clock_pin [lindex $starts 0]]
}

# Read every arrival before any clock query. A query of a pin's clocks can leave the data arrivals unknown.
# Take the clock latency at the launch pin only when the clocks are propagated, since ideal clocks have none.
set arrivals {}
foreach entry $bits {
  lassign $entry lane direction bit data_pin clock_pin launch_pin
  set latency 0.0
  if {$::clock_tree_built} {
    set latency [get_property $launch_pin arrival_max_rise]
  }
  set arrival [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
  lappend arrivals [list $latency $arrival]
}

set file [open $output w]
puts $file "lane,direction,bit,launch,launch_clock,capture_clock,latency,delay,arrival"
foreach entry $bits times $arrivals {
  lassign $entry lane direction bit data_pin clock_pin launch_pin
  lassign $times latency arrival
  set launch [get_full_name [$launch_pin instance]]
  set launch_clock [get_name [lindex [get_property $launch_pin clocks] 0]]
  set capture_clock [get_name [lindex [get_property $clock_pin clocks] 0]]
  puts $file [format "%d,%s,%d,%s,%s,%s,%.4f,%.4f,%.4f" $lane $direction $bit $launch $launch_clock $capture_clock \
    $latency [expr {$arrival - $latency}] $arrival]
}
close $file
puts "gray: [llength $bits] pointer bits at the $corner corner written to $output"
