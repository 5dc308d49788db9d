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

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
