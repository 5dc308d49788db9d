# Clock arrivals at every sink of one level and corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow layout]]
set design $::env(DESIGN)
source [file join $flow_dir kit.tcl]
source [file join $flow_dir settings_$design.tcl]
set corner $::env(CORNER)
set def_file $::env(DEF_FILE)
set output $::env(OUTPUT)

# Read the views of one corner and the level's layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
puts "clock: reading $def_file at the $corner corner"
read_def $def_file

# Functional mode with the trees propagated
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints ${design}_func.sdc]
set_propagated_clock [all_clocks]

source $wire_rc_script
if {$::env(SPEF_FILE) ne ""} {
  puts "clock: parasitics from $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
} else {
  puts "clock: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Collect every register, SRAM and slice clock pin once
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set pins [get_full_name $pin] $pin
}
foreach cell [get_cells -quiet * -filter "ref_name == vrs_slice"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
}

# Read the late arrival of the rising edge at each pin before any clock query, which can leave arrivals unknown
set arrivals {}
dict for {name pin} $pins {
  dict set arrivals $name [get_property $pin arrival_max_rise]
}

set file [open $output w]
puts $file "clock,kind,pin,latency"
dict for {name pin} $pins {
  set master [get_property [get_property [$pin instance] liberty_cell] name]
  set kind register
  if {$master eq $sram_master} {
    set kind macro
  } elseif {$master eq "vrs_slice"} {
    set kind block
  }
  foreach clock [get_property $pin clocks] {
    puts $file [format "%s,%s,%s,%.4f" [get_name $clock] $kind $name [dict get $arrivals $name]]
  }
}
close $file
puts "clock: [dict size $pins] clock pins at the $corner corner written to $output"

# Note the drivers that the extraction left without parasitics
set unannotated {}
if {$::env(SPEF_FILE) ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] == 1} {
      dict set unannotated [get_full_name $pin] 1
    }
  }
}

# Follow each clock gate's output through its buffers to the registers that it clocks
set gate_output [file rootname $output]_gates.csv
set file [open $gate_output w]
puts $file "gate,gate_arrival,buffers,levels,sinks,earliest_sink,latest_sink,slowest_slew,unannotated"
set gates 0
foreach gate [get_cells -hierarchical -quiet * -filter "ref_name =~ sg13g2_*lgcp*"] {
  set gate_name [get_full_name $gate]
  set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
  set buffers 0
  set levels 0
  set sinks {}
  set slews [list [get_property [get_pins $gate_name/GCLK] slew_max]]
  set bare [dict exists $unannotated $gate_name/GCLK]
  set frontier [list [list [get_pins $gate_name/GCLK] 0]]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier item]
    lassign $item driver depth
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set load_name [get_full_name $load]
      lappend slews [get_property $load slew_max]
      if {[dict exists $pins $load_name]} {
        lappend sinks [dict get $arrivals $load_name]
        continue
      }
      set instance [get_cells -of_objects $load]
      set cell [get_property $instance ref_name]
      if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
        incr buffers
        set levels [expr {max($levels, $depth + 1)}]
        foreach output_pin [get_pins -of_objects $instance -filter "direction == output"] {
          lappend frontier [list $output_pin [expr {$depth + 1}]]
          incr bare [dict exists $unannotated [get_full_name $output_pin]]
        }
      }
    }
  }
  set slowest [tcl::mathfunc::max {*}$slews]
  if {[llength $sinks] == 0} {
    puts $file [format "%s,%.4f,%d,%d,0,nan,nan,%.4f,%d" $gate_name $gate_arrival $buffers $levels $slowest $bare]
  } else {
    puts $file [format "%s,%.4f,%d,%d,%d,%.4f,%.4f,%.4f,%d" $gate_name $gate_arrival $buffers $levels [llength $sinks] \
      [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] $slowest $bare]
  }
  incr gates
}
close $file
puts "clock: $gates clock gates at the $corner corner written to $gate_output"
