# Tile timing at one corner

# Load one corner alone, the slow one unless asked
set corner ss
if {[info exists ::env(TILE_CORNER)]} {
  set corner $::env(TILE_CORNER)
}
set libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(TILE_DB)
set stage [string index [file tail $::env(TILE_DB)] 0]

# Read the constraints in the mode asked for
# Behind a built tree the constraints propagate the clock and count port
# budgets from the registers' mean arrival.
set mode $::env(TILE_MODE)
set ::TIMING_MODE $mode
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TILE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extract a routed stage, estimate an earlier one
# The router's timer takes an extraction only through a SPEF file.
source $::env(LAYER_PARASITICS_FILE)
if {[string match 5_1_grt* [file tail $::env(TILE_DB)]]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimates"
} elseif {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file rootname $::env(TILE_REPORT)].spef
  read_spef [file rootname $::env(TILE_REPORT)].spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Summarize
set report $::env(TILE_REPORT)
set out [open $report w]
puts $out "Tile timing: [file tail $::env(TILE_DB)], mode $mode, corner $corner, $parasitics"
puts $out [format "WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "Violating endpoints %d" [sta::endpoint_violation_count max]]
puts $out [format "Worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Count the SLVT share of the logic
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $out [format "SLVT cells %d of %d (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $out
report_tns
report_wns

# Report the tree's insertion delay and skew
if {$::clock_tree_built} {
  report_clock_latency >> $report
  report_clock_skew >> $report
}

# Report the worst paths by start and end
proc paths {title args} {
  set out [open $::env(TILE_REPORT) a]
  puts $out "\n==== $title"
  close $out
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 {*}$args >> $::env(TILE_REPORT)
}
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
paths "Worst paths" -group_path_count 20 -endpoint_path_count 1 -sort_by_slack
set registers [all_registers -data_pins]
paths "Lane inputs to registers" -from [get_ports {west_lane_in* east_lane_in*}] -to $registers -group_path_count 5
paths "Slot inputs to registers" -from [get_ports {west_slot_in* east_slot_in*}] -to $registers -group_path_count 3
paths "Registers to lane outputs" -from [all_registers -clock_pins] -to [get_ports {west_lane_out* east_lane_out*}] -group_path_count 5
paths "Lane inputs to lane outputs" -from [get_ports {west_lane_in* east_lane_in*}] -to [get_ports {west_lane_out* east_lane_out*}] -group_path_count 3
paths "Register to register" -from [all_registers -clock_pins] -to $registers -group_path_count 10
puts "Wrote $report"
