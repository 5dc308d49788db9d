# Hold slack of every endpoint

source [file join [file dirname [file normalize [info script]]] .. layout setup.tcl]

# Check the inputs before the session spends time on them
set mode $::env(HOLD_MODE)
set database [file normalize $::env(HOLD_DATABASE)]
set output [file normalize $::env(HOLD_OUTPUT)]
set parasitics $::env(HOLD_PARASITICS)
switch -- $mode {
  shift {set sdc $::env(SHIFT_SDC_FILE)}
  func {set sdc $::env(SDC_FILE)}
  default {error "hold correlation: no mode $mode"}
}
if {![file isfile $database] || [file size $database] == 0} {
  error "hold correlation: no database $database"
}
if {$parasitics ne "flow"} {
  foreach corner {slow fast} {
    set spef($corner) [file normalize $::env(HOLD_SPEF_[string toupper $corner])]
    if {![file isfile $spef($corner)] || [file size $spef($corner)] == 0} {
      error "hold correlation: no parasitics $spef($corner)"
    }
  }
}

# Open the routed layout as the timing ECO stage does
read_corner_libraries
set ::clock_tree_built 1
open_stage [file rootname $database] $sdc
puts "hold correlation: $database, mode $mode, parasitics $parasitics"

# Take the flow's own extraction, or sign-off's files for each corner
if {$parasitics eq "flow"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
  }
}

# Count the drivers that the parasitics leave bare
# A net that a file lacks keeps the estimate of its wire, so an annotation gap would hide behind plausible slacks.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "hold correlation: cannot read the annotation report"
}
incr bare $partial
if {$bare > 0} {
  error "hold correlation: $bare drivers of $database have no parasitics or only some, so the parasitics are not of this layout"
}
puts "hold correlation: every driver has parasitics"

# Write each endpoint's worst hold slack at each corner
set file [open $output w]
puts $file "# database $database mode $mode parasitics $parasitics unannotated $bare"
foreach corner {slow fast} {
  set count 0
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    puts $file [join [list $corner [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    incr count
  }
  puts "hold correlation: $count endpoints at $corner, worst [format %.3f [worst_slack -min -corner $corner]] ns"
}
close $file
puts "hold correlation: wrote $output"
