# Top timing of a stage at one corner

# Load one corner with the tile's model of it, the slow one unless asked
set corner ss
if {[info exists ::env(TOP_CORNER)]} {
  set corner $::env(TOP_CORNER)
}
set libraries [dict create ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_liberty $::env(TOP_TILE_VIEWS)/mlse_tile_$corner.lib
read_db $::env(TOP_DB)
set stage [string index [file tail $::env(TOP_DB)] 0]

# Read the constraints in the mode asked for
# Behind a built tree the clock is propagated and the port budgets count from
# the port registers' mean arrival.
set mode $::env(TOP_MODE)
set ::TIMING_MODE $mode
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extract a routed stage, estimate an earlier one
# The timer takes extracted parasitics only through a SPEF file.
source $::env(LAYER_PARASITICS_FILE)
if {[string match 5_1_grt* [file tail $::env(TOP_DB)]]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimates"
} elseif {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file rootname $::env(TOP_REPORT)].spef
  read_spef [file rootname $::env(TOP_REPORT)].spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Name the tiles in row order
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] [$inst getName]]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set tile_count [llength $tiles]
set tile_master [[[$block findInst [lindex $tiles 0]] getMaster] getName]

proc tile_pins {index port first count} {
  set name [lindex $::tiles $index]
  set pins {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend pins [get_pins "$name/$port\[$bit\]"]
  }
  return $pins
}

proc summary {title} {
  set out [open $::env(TOP_REPORT) a]
  puts $out "\n==== $title"
  puts $out [format "WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $out [format "Violating endpoints %d" [sta::endpoint_violation_count max]]
  puts $out [format "Hold WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $out
}

proc paths {title args} {
  set out [open $::env(TOP_REPORT) a]
  puts $out "\n==== $title"
  close $out
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 {*}$args >> $::env(TOP_REPORT)
}

# Summarize
set out [open $::env(TOP_REPORT) w]
puts $out "Top timing: [file tail $::env(TOP_DB)], mode $mode, corner $corner, tile models, $parasitics"
close $out
summary "As constrained"
paths "Worst path as constrained" -group_path_count 1 -path_group [get_property [lindex [all_clocks] 0] name]
report_tns
report_wns

# Split the end points into the top's registers, its outputs and the tiles' inputs
set tile_inputs {}
foreach tile $tiles {
  foreach pin [get_pins "$tile/*"] {
    if {[get_property $pin direction] == "input" && [get_property $pin name] != "clk"} {
      lappend tile_inputs $pin
    }
  }
}
set register_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] != $tile_master} {
    lappend register_inputs $pin
  }
}
set out [open $::env(TOP_REPORT) a]
puts $out "\n==== End points by kind"
puts $out [format "%-22s %10s %10s %8s" kind "WNS ps" "TNS ps" failing]
foreach {kind ends} [list "top registers" $register_inputs "top outputs" [all_outputs] \
  "tile inputs" $tile_inputs] {
  set ends_paths [find_timing_paths -path_delay max -to $ends -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $ends_paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $out [format "%-22s %10.1f %10.1f %8d" $kind $worst $total $failing]
}
close $out

# Report the worst paths by end point
paths "Worst paths" -group_path_count 20 -endpoint_path_count 1 -sort_by_slack

# Report the lanes into and out of the root
# The eastbound ports hold three lanes and the westbound four, level 3 last in each.
set lane_bits [expr {[llength [get_pins "[lindex $tiles 0]/west_lane_in*"]] / 3}]
set root [expr {$tile_count / 2 - 1}]
set west_node [expr {$tile_count / 4 - 1}]
set east_node [expr {3 * $tile_count / 4 - 1}]
paths "Level 3 east lane, tile $west_node to the root in tile $root" \
  -from [get_pins "[lindex $tiles $west_node]/clk"] \
  -to [tile_pins $root west_lane_in [expr {2 * $lane_bits}] $lane_bits] -group_path_count 3
paths "Level 3 west lane, tile $east_node to the root in tile $root" \
  -from [get_pins "[lindex $tiles $east_node]/clk"] \
  -to [tile_pins $root east_lane_in [expr {3 * $lane_bits}] $lane_bits] -group_path_count 3
paths "Root matrix into the state-metric update" \
  -through [tile_pins $root east_lane_out [expr {2 * $lane_bits}] $lane_bits] -group_path_count 3

# Report the top's own register paths
set metrics [get_cells -filter "is_sequential == true" u_metrics*]
paths "State-metric loop" -from $metrics -to $metrics -group_path_count 5
set boundary [get_cells -filter "is_sequential == true" u_boundary*]
paths "Boundary states into the tree" -from $boundary -group_path_count 3
paths "Input registers into the tiles" -from [get_cells -filter "is_sequential == true" g_input*] \
  -group_path_count 3
paths "Tiles into the output registers" -to [get_cells -filter "is_sequential == true" g_output*] \
  -group_path_count 3
paths "Ports" -from [all_inputs] -group_path_count 3
paths "Output ports" -to [all_outputs] -group_path_count 3

# Report hold, with ideal clocks before the tree
set out [open $::env(TOP_REPORT) a]
puts $out "\n==== Worst hold paths"
close $out
report_checks -path_delay min -fields {fanout cap slew} -digits 1 -group_path_count 3 >> $::env(TOP_REPORT)
# Count the cells in the bands and channels
source [file join [file dirname [info script]] check_bands.tcl]
set out [open $::env(TOP_REPORT) a]
puts $out "\n==== Cells by band\n[band_table]"
close $out
puts "Wrote $::env(TOP_REPORT)"
