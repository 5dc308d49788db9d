# First global placement

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage 3_pdn

# Spread the cells once so that the scan chains can follow their places
global_placement -density $first_place_density

save_stage 4_global_place
