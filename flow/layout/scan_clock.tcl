# Scan clock tree

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries
set ::clock_tree_built 1
open_stage 7_cts $::env(SHIFT_SDC_FILE)

set block [ord::get_db_block]

# Take the scan clock's repair buffers out, so that the tree builder starts from the clock muxes. These buffers
# were sized as data, before the trees behind the muxes were built, and leave the domains far apart in shift mode.
if {$scan_clock_port ne ""} {
  set port_net [[$block findBTerm $scan_clock_port] getNet]
  set sinks {}
  set buffers {}
  set queue [list [list $port_net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name]} {
        lappend buffers [list $inst X]
        lappend queue [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[string match sg13g2_inv_* $master_name]} {
        lappend buffers [list $inst Y]
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } else {
        lappend sinks [list $iterm $inversions]
      }
    }
  }
  foreach sink $sinks {
    lassign $sink iterm inversions
    if {$inversions % 2} {
      error "the scan clock reaches [[$iterm getInst] getName] inverted"
    }
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach buffer $buffers {
    lassign $buffer inst output
    set output_net [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "scan clock: [llength $buffers] buffers taken out, [llength $sinks] clock mux inputs"

  # Build the tree through the muxes, balanced against the trees behind them. Hold the core and lane trees as
  # they are, or the tree builder resizes their buffers as it balances against them.
  estimate_parasitics -placement
  set functional_tree [get_cells clkbuf_*]
  set_dont_touch $functional_tree
  clock_tree_synthesis -clk_nets [list $port_net] -sink_clustering_size $cts_cluster_size
  unset_dont_touch $functional_tree
}

# Put one delay cell of the same kind ahead of every bit of the Gray buses that a lane tree captures. In shift mode
# the scan clock reaches the lane trees up to 0.3 ns after the core's registers, and those bits had 0.014 to 0.08 ns
# of hold on the routed layout (-0.04 ns at slow in lane 3). Repaired bit by bit, four bits of one bus took 0.8 ns
# more than the fifth, and the bus's spread (0.932 ns at slow) broke its 0.8 ns limit. With a smaller cell, repair
# resized the cells of 15 bits and left 5, and one bus's spread came to 0.784 ns. The cells and the wires from them
# to the synchronizers are held, so that no later repair treats one bit apart from the others.
if {[info exists gray_hold_pattern] && $gray_hold_pattern ne ""} {
  set gray_cells 0
  foreach inst [$block getInsts] {
    if {[string match $gray_hold_pattern [$inst getName]]} {
      insert_buffer -buffer_cell $gray_hold_cell -load_pins [get_pins "[$inst getName]/D"] \
        -buffer_name gray_hold -net_name gray_hold
      set net [[$inst findITerm D] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
      }
      set_dont_touch [get_nets [$net getName]]
      incr gray_cells
    }
  }
  detailed_placement
  puts "scan clock: $gray_cells Gray bus bits behind a $gray_hold_cell each"
}

# Repair hold in shift mode, where every domain runs on the scan clock
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
connect_supplies
check_placement -verbose -report_file_name [file join $report_dir scan_clock_legality.rpt]

# Report the shift-mode trees and timing
estimate_parasitics -placement
report_register_clocks [file join $report_dir scan_clock_registers.rpt]
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 \
  > [file join $report_dir scan_clock_hold.rpt]
set summary [format "scan clock: shift setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]
puts $summary
set file [open [file join $report_dir scan_clock_summary.rpt] w]
puts $file $summary
close $file

save_stage 7_scan_clock
