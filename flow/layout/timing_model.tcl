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

# Extract the wires for this corner
# The kit's minimum, nominal and maximum rule sets count coupling differently from the calibrated set that the flow
# uses, and give about 2.6 times its capacitance. Their spread is kept instead: each corner's capacitance and
# resistance units are scaled by the kit's maximum or minimum over nominal.
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file [file normalize $::env(SPEF_FILE)]
} else {
  extract_parasitics -ext_model_file $extraction_rules
  set spef_file [file join $view_dir ${design}_$corner.spef]
  write_spef $spef_file
  lassign $rc_corner_scale($corner) capacitance_scale resistance_scale
  set spef [open $spef_file]
  set text [read $spef]
  close $spef
  regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text
  regsub -line {^\*R_UNIT 1 OHM$} $text "*R_UNIT $resistance_scale OHM" text
  set spef [open $spef_file w]
  puts -nonewline $spef $text
  close $spef
  puts "parasitics $spef_file, capacitance x $capacitance_scale, resistance x $resistance_scale"
}

# Leave the derates to the parent, which applies its own to the model's arcs
unset_timing_derate
read_spef $spef_file
write_timing_model -library_name $model_name [file join $view_dir $model_name.lib]
puts "timing model [file join $view_dir $model_name.lib]"
