# Stage setup

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set layout_dir [file normalize $::env(LAYOUT_DIR)]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

source [file join $flow_dir kit.tcl]
source [file join $flow_dir settings_$design.tcl]

# Read the LEF views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

proc read_libraries {corner} {
  read_liberty $::cell_lib($corner)
  foreach lib $::macro_libs($corner) {
    read_liberty $lib
  }
}

# Read the slow corner for setup and the fast one for hold, from the clock tree on
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach lib $::macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the netlist, or the database of an earlier stage
proc open_stage {stage {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::design
  } else {
    read_db [file join $::layout_dir $stage.odb]
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
  }
  read_sdc $sdc
  source $::wire_rc_script
  set_dont_use $::dont_use_cells

  # Apply the router's own settings, which are kept with the tools
  if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
    source $::env(LAYOUT_TOOL_HOOK)
  }
}

proc save_stage {stage} {
  puts "saving $stage"
  write_db [file join $::layout_dir $stage.odb]
  write_def [file join $::layout_dir $stage.def]
}

# Connect supplies, again after cells are added
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  add_global_connection -net $::power_net -pin_pattern {^VDD!$}
  add_global_connection -net $::power_net -pin_pattern {^VDDARRAY!$}
  add_global_connection -net $::ground_net -pin_pattern {^VSS!$}
  global_connect
}

# Report each clock's latest arrival at the register clock pins at the slow corner, and at the clock pins of blocks
proc report_register_clocks {path} {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin ""
    if {[[$inst getMaster] isBlock]} {
      foreach pin [list core_clk {*}$::sram_clock_pins] {
        if {[$inst findITerm $pin] ne "NULL"} {
          set clock_pin "[$inst getName]/$pin"
          break
        }
      }
      set kind block
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      set clock_pin "[$inst getName]/CLK"
      set kind register
    }
    if {$clock_pin eq "" || [llength [get_property [get_pins $clock_pin] clocks]] == 0} {
      continue
    }
    set pin [get_pins $clock_pin]
    set key "[get_name [lindex [get_property $pin clocks] 0]] $kind"
    set arrival [get_property $pin arrival_max_rise]
    if {![info exists earliest($key)] || $arrival < $earliest($key)} {
      set earliest($key) $arrival
    }
    if {![info exists latest($key)] || $arrival > $latest($key)} {
      set latest($key) $arrival
    }
    incr count($key)
  }
  foreach key [lsort [array names count]] {
    set line [format "%s %s: %d pins, arrival %.3f to %.3f ns, spread %.3f ns" {*}$key $count($key) \
      $earliest($key) $latest($key) [expr {$latest($key) - $earliest($key)}]]
    puts $line
    puts $file $line
  }
  close $file
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
