# Hold slack of each endpoint at one stage

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "HOLD SLACK: FAIL, $name is not set"
    exit 1
  }
  return $default
}

set layout [setting HOLD_DB]
set output [setting HOLD_OUTPUT]
set corner [setting HOLD_CORNER ff]
set parasitics [setting HOLD_PARASITICS]
set limit [setting HOLD_SLACK_LIMIT 60]

# Load one corner's cells
set kit_libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
define_corners $corner
foreach lib [setting [dict get $kit_libraries $corner]] {
  read_liberty -corner $corner $lib
}
foreach lib [setting HOLD_EXTRA_LIBS " "] {
  read_liberty -corner $corner $lib
}

# Load the stage with its own kind of parasitics
read_db $layout
set ::TIMING_MODE [setting HOLD_MODE func]
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    if {![file readable $parasitics]} {
      puts "HOLD SLACK: FAIL, no parasitics $parasitics"
      exit 1
    }
    read_spef $parasitics
  }
}
puts "HOLD SLACK: $layout at $corner, parasitics $parasitics"

# Write each input port's worst hold slack, when ports are named
set from_ports [setting HOLD_FROM_PORTS " "]
if {[string trim $from_ports] ne ""} {
  set handle [open $output w]
  puts $handle "port\tslack_ps"
  set count 0
  foreach port [get_ports $from_ports] {
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    puts $handle "[get_full_name $port]\t[format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]"
    incr count
  }
  close $handle
  puts "HOLD SLACK: $count input ports with a hold path, written to $output"
  if {$count == 0} {
    puts "HOLD SLACK: FAIL, no hold path from $from_ports"
    exit 1
  }
  exit 0
}

# Write each endpoint under the limit with its worst hold slack
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit]
set handle [open $output w]
puts $handle "endpoint\tslack_ps"
foreach path_end $ends {
  puts $handle "[get_full_name [[$path_end path] pin]]\t[format %.2f [expr {[$path_end slack] * 1e12}]]"
}
close $handle
puts "HOLD SLACK: [llength $ends] endpoints under $limit ps, written to $output"
if {[llength $ends] == 0} {
  puts "HOLD SLACK: FAIL, no endpoint under $limit ps"
  exit 1
}
