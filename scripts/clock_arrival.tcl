# Clock arrival at the registers of a routed level

# Read the views of one corner
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# Propagate the clocks that have a source
set real_clocks {}
foreach clock [all_clocks] {
  if {[llength [$clock sources]] > 0} {
    lappend real_clocks $clock
  }
}
if {[llength $real_clocks] == 0} {
  puts "arrival: cannot run, [file tail $::env(SDC_FILE)] defines no clock on a port"
  exit 2
}
set_propagated_clock $real_clocks

# Average each flip-flop's latency, midway between the early and late arrival of the clock's rising edge, over the
# flip-flops that the clock reaches, for the log, and give the early and late arrival of the register from which
# the flow's constraints count their budgets.
set output [open $::env(OUTPUT) w]
puts $output "clock,registers,early,late"
foreach clock $real_clocks {
  set name [get_name $clock]
  set arrivals {}
  set count 0
  set early_sum 0.0
  set late_sum 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[llength [get_property $pin clocks]] != 1} {
      puts "arrival: cannot run, [get_full_name $pin] sees more than one clock"
      exit 2
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      puts "arrival: cannot run, [get_full_name $pin] has no arrival of $name"
      exit 2
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    lappend arrivals [list [get_full_name $pin] $early $late]
    incr count
  }
  if {$count == 0} {
    puts "arrival: cannot run, $name clocks no register"
    exit 2
  }
  set mean [expr {($early_sum + $late_sum) / 2.0 / $count}]

  # Take the reference register from the procedure that the flow's constraints call, so that the hand-off
  # counts from the same flip-flop. Its mean also takes the lockup latches, and in shift mode, where the mean
  # falls between the core and the lane trees, the flip-flop nearest this script's own mean stood 17.5 ps
  # from it at the typical corner.
  set ::clock_tree_built 1
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "arrival: cannot run, at_mean_arrival gave no reference register for $name"
    exit 2
  }
  set reference [get_full_name [lindex $words $at+1]]
  set nearest [lsearch -inline -index 0 -exact $arrivals $reference]
  if {$nearest eq ""} {
    puts "arrival: cannot run, the reference register $reference of $name is no register that it clocks"
    exit 2
  }
  lassign $nearest reference early late
  puts $output [format "%s,%d,%.6f,%.6f" $name $count $early $late]
  puts [format "arrival: %s at %d registers, mean latency %.3f ns; reference %s, early %.3f ns, late %.3f ns" \
    $name $count $mean $reference $early $late]
}
close $output
