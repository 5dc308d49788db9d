# Layout with one pin made late

set flow_dir [file normalize [file join [file dirname [info script]] .. .. .. flow layout]]
set design $::env(DESIGN)
source [file join $flow_dir kit.tcl]
source [file join $flow_dir settings_$design.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(SOURCE_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the instance by the start of its name, without the DEF's escapes
set target $::env(TARGET)
set late ""
foreach inst [$block getInsts] {
  if {[string first $target [string map {\\ ""} [$inst getName]]] == 0} {
    set late $inst
  }
}
if {$late eq ""} {
  puts "delay: no instance $target"
  exit 1
}

# Feed the pin through a chain of buffers placed at the middle of the die
set pin [$late findITerm $::env(PIN)]
set net [$pin getNet]
$pin disconnect
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set buffer_count $::env(BUFFER_COUNT)
for {set index 0} {$index < $buffer_count} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "late_pin_$index"]
  $buffer setLocation $middle_x $middle_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "late_pin_$index"]
  [$buffer findITerm X] connect $net
}
$pin connect $net
puts "delay: $buffer_count buffers at the middle of the die in front of [$late getName]/$::env(PIN)"

write_def $::env(BAD_DEF)
puts "delay: wrote $::env(BAD_DEF)"
