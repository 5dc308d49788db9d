# Block timing model, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
read_libraries $corner

# Copy the constraints without driving cells, which the model would count into every arc
set sdc_dir [file join $layout_dir timing_model_$corner]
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
open_stage $abstract_source [file join $sdc_dir [file tail $::env(SDC_FILE)]]

# Leave the derates to the parent, which applies its own to the model's arcs
unset_timing_derate
read_spef [file join $layout_dir $abstract_source.spef]
write_timing_model -library_name ${design}_$corner [file join $layout_dir ${design}_$corner.lib]
puts "timing model [file join $layout_dir ${design}_$corner.lib]"
