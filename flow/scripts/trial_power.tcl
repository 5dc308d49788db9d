# Trial power of a synthesized netlist

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# Read the typical corner, without wires
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach view [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $level
# Read the port drivers and loads, without the clocks
# With clocks defined, the timer ignored the simulation's activity on the clock nets, so every clock is given here as
# an annotated input like the other ports.
read_sdc flow/constraints/${level}_common.sdc

# Read the workload activity
# Pins are looked up by name in a table rather than by get_pins, whose patterns would treat the brackets of the
# flattened register names as wildcards.
set activity [dict create]
set ports [dict create]
set slews [dict create]
set table [open $::env(ACTIVITY)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] kind name density duty
  switch $kind {
    port { dict set ports $name [list $density $duty] }
    pin { dict set activity $name [list $density $duty] }
    clock { dict set slews $name $::env(CLOCK_SLEW) }
    wide { dict set slews $name $::env(WIDE_SLEW) }
  }
}
close $table

# Give the clock nets and the widest data nets the slews of the routed trees
# Unbuffered, a net of thousands of loads has a slew of many nanoseconds, which raises its loads' internal power and
# caps the toggle rate that the timer allows on it.
set assigned 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $slews $name]} {
    set_assigned_transition [dict get $slews $name] $pin
    incr assigned
  }
}
puts "trial power: slews assigned at $assigned pins of [dict size $slews]"

# Annotate the input ports
set annotated 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $ports $name]} {
    lassign [dict get $ports $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
  }
}
puts "trial power: $annotated input ports annotated"

# Annotate the output pins that the simulation names
set annotated 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
}
puts "trial power: $annotated output pins annotated, [dict size $activity] in the table"

# Write the power of every instance
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

report_power
report_activity_annotation
