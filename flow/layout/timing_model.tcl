# Block timing model, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# Write into the layout, or into the hand-off folder with the mode in the name
set view_dir $layout_dir
set model_name ${design}_$corner
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir [file normalize $::env(VIEW_DIR)]
  set model_name ${design}_${mode}_$corner
}
file mkdir $view_dir

# A parent reads each block through the block's own model of this mode and corner
if {[info exists ::env(BLOCK_MODEL_DIR)]} {
  set macro_libs($corner) [list [file join [file normalize $::env(BLOCK_MODEL_DIR)] ${slice_master}_${mode}_$corner.lib]]
}
read_libraries $corner

# Copy the constraints without driving cells, which the model would count into every arc
set sdc_dir [file join $layout_dir timing_model_${mode}_$corner]
file mkdir $sdc_dir
foreach path [glob [file join [file dirname $::env(SDC_FILE)] *.sdc]] {
  set source_file [open $path]
  set model_file [open [file join $sdc_dir [file tail $path]] w]
  foreach line [split [read $source_file] \n] {
    if {![string match "*set_driving_cell*" $line]} {
      puts $model_file $line
    }
  }
  close $source_file
  close $model_file
}
set ::clock_tree_built 1
open_stage $abstract_source [file join $sdc_dir ${design}_$mode.sdc]

# Extract the wires with the kit's rules of this corner: maximum RC at slow, nominal at typical, minimum at fast.
# A session of another mode reads the same corner's extraction instead.
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file [file normalize $::env(SPEF_FILE)]
} else {
  set rc_rules [dict create slow max typ nom fast min]
  set rules_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx \
    ihp-sg13g2.[dict get $rc_rules $corner].magic.rules]
  extract_parasitics -ext_model_file $rules_file
  set spef_file [file join $view_dir ${design}_$corner.spef]
  write_spef $spef_file
  puts "parasitics $spef_file"
}

# Leave the derates to the parent, which applies its own to the model's arcs
unset_timing_derate
read_spef $spef_file
write_timing_model -library_name $model_name [file join $view_dir $model_name.lib]
puts "timing model [file join $view_dir $model_name.lib]"
