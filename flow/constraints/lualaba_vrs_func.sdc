# lualaba_vrs, functional mode

# Core clock
create_clock -name core_clk -period 7.81 [get_ports core_clk]
set_clock_uncertainty -setup 0.235 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks, 45% high time
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 25.0 -waveform {0 11.25} [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 0.75 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

# Create_clock leaves a clock ideal, so propagate the clocks again when this file is read after the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: every clock mux passes its functional clock and every reset synchronizer drives its domain.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flip-flops take their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lualaba_vrs_common.sdc]

# Lane words
foreach lane {0 1 2 3} {
  set lane_clock [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$lane_clock -max 11.0 [get_ports rx_data$lane*]
  set_input_delay {*}$lane_clock -min 0.0 [get_ports rx_data$lane*]
}

# Core ports
set core_clock [at_mean_arrival core_clk]

# Voxel stream
set_output_delay {*}$core_clock -max 3.1 [get_ports {vox_data* vox_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {vox_data* vox_valid}]
set_input_delay {*}$core_clock -max 3.5 [get_ports vox_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports vox_ready]

# Register port
set_input_delay {*}$core_clock -max 3.9 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$core_clock -max 3.9 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Stage position
set_input_delay {*}$core_clock -max 3.9 [get_ports stage_pos*]
set_input_delay {*}$core_clock -min 0.0 [get_ports stage_pos*]

# Scan ports
# The scan outputs carry the last flip-flop of each chain, timed like the register port.
set_output_delay {*}$core_clock -max 3.9 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
# Some chains start in a lane clock, so the scan inputs have no clock in functional mode, where scan_en holds every
# scan flip-flop on its data input. Bound them like the other asynchronous inputs: a false path would leave the
# wires into the lane registers without a bound.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports scan_in*]
# Scan data without a clock has no hold relation to the registers that take it.
set_false_path -hold -from [get_ports scan_in*]

# Lane crossings
foreach lane {0 1 2 3} {
  # Gray write pointers and lane status reach the core through two-flop synchronizers, and buffer words are read only
  # below the synchronized pointer. Bound each path from its launching register without clock latency, so the bits
  # of a pointer arrive within one core period of each other.
  set_max_delay 3.5 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # The lane and core clocks have no phase relation, so a hold check between them means nothing.
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Gray read pointers and the static lane configuration go back through two-flop synchronizers in the lane clock.
  set_max_delay 3.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # No hold relation exists in this direction either, the clocks being asynchronous.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Asynchronous inputs
# The sweep pulse has no clock and enters through a two-flop synchronizer, so only its wire to the first stage
# is bounded.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports sweep_pulse]
# A pulse with no clock has no hold relation to the synchronizer that samples it.
set_false_path -hold -from [get_ports sweep_pulse]
# Resets are asserted asynchronously and released through synchronizers in each domain, so bound only the wire
# to them.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]
# Release is timed by the synchronizers themselves, so the raw reset pins have no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
