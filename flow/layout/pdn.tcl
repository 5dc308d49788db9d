# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage 2_scan_swap

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net
source [file join $flow_dir pdn_$design.tcl]
pdngen -failed_via_report [file join $report_dir pdn_failed_vias.rpt]
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_stage 3_pdn
