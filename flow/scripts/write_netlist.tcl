# Netlist of a placed level

set flow_dir [file normalize [file join [file dirname [info script]] .. layout]]
set design $::env(DESIGN)
set stage $::env(STAGE)
set layout_dir [file normalize $::env(LAYOUT_DIR)]
source [file join $flow_dir kit.tcl]
source [file join $flow_dir settings_$design.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set def_file [file join $layout_dir $stage.def]
puts "netlist: reading $def_file"
read_def $def_file

# Rename a net that has a port's name without the port on it. The scan stitching leaves one behind where it moves a
# tied scan output, and the Verilog writer would join it to the port.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  set port [[ord::get_db_block] findBTerm [string map {\\ ""} $name]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "orphan_[regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _]"
    incr renamed
  }
}
puts "netlist: $renamed nets renamed that carried a port's name without the port"

# Leave out cells without logic, which the simulator has no model for
set netlist $::env(NETLIST_OUT)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $netlist
puts "netlist: wrote $netlist"
