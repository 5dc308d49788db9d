# Block abstract

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow
open_stage $abstract_source

# Close every layer that the block uses, so that the parent routes around it
write_abstract_lef -bloat_occupied_layers [file join $layout_dir $design.lef]
puts "abstract [file join $layout_dir $design.lef]"
