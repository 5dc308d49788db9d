# Fill and final views

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries
open_stage 9_eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name [file join $report_dir final_legality.rpt]

# Extract the wires and report timing at each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $layout_dir final.spef]
read_spef [file join $layout_dir final.spef]
tee -file [file join $report_dir final_area.rpt] {report_design_area}
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > [file join $report_dir final_setup.rpt]
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 \
  > [file join $report_dir final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final_limits.rpt]
set clock_report [file join $report_dir final_clocks.rpt]
report_clock_latency -include_internal_latency -corner slow > $clock_report
report_clock_latency -include_internal_latency -corner fast >> $clock_report
report_register_clocks [file join $report_dir final_registers.rpt]
set summary [format "final: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary
set file [open [file join $report_dir final_summary.rpt] w]
puts $file $summary
close $file

write_verilog [file join $layout_dir final.v]
save_stage final
