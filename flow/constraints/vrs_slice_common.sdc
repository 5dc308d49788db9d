# Slice ports and derates

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set slice_clock [at_mean_arrival $slice_clock_name]

# Inputs
# The bundle, the reset, the static inputs and the scan chains come from registers of the top that sit at the
# west pins, just across a channel. Their clock to output (0.5 ns), the wire and port buffer (0.2 ns) and the skew
# allowed across the block (0.8 ns) put the data 1.5 ns after the mean clock arrival in the slice.
set slice_inputs [get_ports {core_rst_n slice_id* bc_* cfg_* scan_in*}]
set_input_delay {*}$slice_clock -max 1.5 $slice_inputs
set_input_delay {*}$slice_clock -min 0.0 $slice_inputs

# Outputs
# The retire records and the status go to registers in the east band of the top, and the scan outputs to the next
# segment of their chains. The setup there (0.3 ns), up to 150 um of buffered wire (0.9 ns) and the skew across
# the block (0.8 ns) take 2.0 ns of the period.
set slice_outputs [get_ports {ret_* sts_* scan_out*}]
set_output_delay {*}$slice_clock -max 2.0 $slice_outputs
set_output_delay {*}$slice_clock -min 0.0 $slice_outputs
