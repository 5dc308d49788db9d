# Flat timing of the block

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow layout kit.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set top_layout_dir $::env(TOP_LAYOUT_DIR)
set slice_layout_dir $::env(SLICE_LAYOUT_DIR)
set constraints_dir $::env(CONSTRAINTS_DIR)
set result_file $::env(RESULT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc stop {message} {
  puts "flat: cannot run, $message"
  exit 2
}

# Check every input before the long reads
set slice_netlist [file join $slice_layout_dir final.v]
set top_netlist [file join $top_layout_dir final.v]
set slice_spef [file join $slice_layout_dir vrs_slice_$corner.spef]
set top_spef [file join $top_layout_dir lualaba_vrs_$corner.spef]
set sdc_file [file join $constraints_dir lualaba_vrs_$mode.sdc]
foreach file [list $cell_lib($corner) $sram_lib($corner) $slice_netlist $top_netlist $slice_spef $top_spef $sdc_file] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# Read the views of one corner
puts "flat: $mode mode at the $corner corner"
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)

# Read the slice as a module ahead of the top, which only instantiates it
puts "flat: reading $slice_netlist and $top_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design lualaba_vrs]} {
  stop "lualaba_vrs does not link"
}

# Refuse a black box anywhere in the hierarchy
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    stop "$slice is not a hierarchical instance of the slice netlist"
  }
}
set leaves [get_cells -hierarchical -quiet * -filter "is_hierarchical == 0"]
set unbound 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} {
    incr unbound
    if {$unbound == 1} {
      puts "flat: [get_full_name $cell] ([get_property $cell ref_name]) has no liberty cell"
    }
  }
}
if {$unbound} {
  stop "$unbound instances have no liberty cell"
}
puts "flat: linked [llength $leaves] cells"

# Annotate the top, then each slice instance with the slice's own extraction
puts "flat: reading $top_spef"
read_spef $top_spef
foreach slice $slices {
  puts "flat: reading $slice_spef for $slice"
  read_spef -path $slice $slice_spef
}

# Read the mode's constraints on propagated trees
set ::clock_tree_built 1
puts "flat: reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Count the loaded drivers that the parasitics leave unannotated
# The extraction skips a net without loads, such as those on the read data of each SRAM's write port, so those
# drivers are left out. A slice read without its instance path leaves a fifth of the block unannotated, far above
# the limit of 0.1%.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  stop "report_parasitic_annotation gave no driver count"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads -1
  if {[llength $pin] == 1} {
    # An output left open (the spare groups') gives a null net, which has no pins at all
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? max([llength [get_pins -quiet -of_objects $net]] - 1, 0) : 0}]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
    if {$unannotated <= 5} {
      puts "flat: no parasitics at $name"
    }
  }
}
if {$unannotated + $unloaded < $listed} {
  stop "report_parasitic_annotation listed fewer drivers than it counted"
}
set drivers [llength [get_pins -hierarchical -quiet * -filter "direction == output"]]
puts "flat: $unannotated of $drivers driver pins with loads but without full parasitics, $unloaded without loads"
if {$drivers == 0 || $unannotated > 0.001 * $drivers} {
  stop "parasitics missing on $unannotated of $drivers driver pins"
}

# Worst paths and violations
puts "flat: timing"
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
set start "-"
set end "-"
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$path ne ""} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# Worst gating checks, at the enable pin of every clock gate in the top and in the slices
puts "flat: gating checks"
set gate_pins [get_pins -hierarchical -quiet */GATE -filter "direction == input"]
if {[llength $gate_pins] == 0} {
  stop "no clock gate enables found"
}
set gating_setup_slack 1e30
set gating_hold_slack 1e30
set gating_setup_end "-"
foreach pin $gate_pins {
  set slack [get_property $pin slack_max]
  if {$slack < $gating_setup_slack} {
    set gating_setup_slack $slack
    set gating_setup_end [get_full_name $pin]
  }
  set gating_hold_slack [expr {min($gating_hold_slack, [get_property $pin slack_min])}]
}
report_checks -path_delay max -to $gating_setup_end -format full_clock_expanded -digits 3

# Hand the figures to the driver
set file [open $result_file w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "setup_slack $setup_slack"
puts $file "hold_slack $hold_slack"
puts $file "setup_violations $setup_violations"
puts $file "hold_violations $hold_violations"
puts $file "start $start"
puts $file "end $end"
puts $file "unannotated $unannotated"
puts $file "unloaded $unloaded"
puts $file "drivers $drivers"
puts $file "gates [llength $gate_pins]"
puts $file "gating_setup_slack $gating_setup_slack"
puts $file "gating_hold_slack $gating_hold_slack"
puts $file "gating_setup_end $gating_setup_end"
close $file
puts "flat: setup $setup_slack ns ($setup_violations endpoints), hold $hold_slack ns ($hold_violations endpoints)"
puts "flat: worst setup path from $start to $end"
