# Netlist and constraints of one view, read back in the timer

# Read the libraries, the netlist and the constraints
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {[info exists ::env(CORNER)]} {
  set ::lualaba_vrs_corner $::env(CORNER)
}
read_sdc $::env(SDC_FILE)
set output [open $::env(OUTPUT) w]

# List each clock with its source ports
foreach clock [all_clocks] {
  set sources {}
  foreach source [$clock sources] {
    lappend sources [get_full_name $source]
  }
  puts $output "clock [get_name $clock] [join $sources ,]"
}

# List the clocks at both ends of the timed paths of each port
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}
if {$::env(PORT_PATHS)} {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } else {
      continue
    }
    set pairs {}
    foreach path $paths {
      set pair "[clock_name [get_property $path startpoint_clock]]>[clock_name [get_property $path endpoint_clock]]"
      if {[lsearch -exact $pairs $pair] < 0} {
        lappend pairs $pair
      }
    }
    puts $output "port [get_full_name $port] $direction [join [lsort $pairs] ,]"
  }
}

# List the endpoints without a clocked check, and whether a path delay bounds them
# The timer lists endpoints that only set_max_delay reaches too, so each one is looked up again.
if {$::env(ENDPOINTS)} {
  set report [file rootname $::env(OUTPUT)]_setup.txt
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^Warning: There (are|is) (\d+) unconstrained endpoint} $line -> verb count]} {
      puts $output "unclocked_count $count"
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
      }
      if {[llength $pins] != 1} {
        puts $output "unread_endpoint $name"
      } elseif {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
        puts $output "unconstrained $name"
      } else {
        puts $output "bounded $name"
      }
    } elseif {[string trim $line] ne ""} {
      puts $output "setup_check $line"
    }
  }
}
close $output
puts "view timing: $::env(DESIGN) read back with [file tail $::env(SDC_FILE)], written to $::env(OUTPUT)"
