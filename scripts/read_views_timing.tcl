# Timing of one level from its hand-off views

set level $::env(READ_LEVEL)
set output $::env(READ_OUTPUT)
puts "read_views: $level $::env(READ_MODE) $::env(READ_CORNER) with [file tail $::env(READ_SDC)]"

# Link the routed netlist to the kit and the tile's model
foreach lef $::env(READ_LEF) {
  read_lef $lef
}
foreach library $::env(READ_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $level
read_spef $::env(READ_SPEF)

# Read the stand-alone constraints, or the project's as the sign-off does
if {$::env(READ_SIGNOFF_SDC) ne ""} {
  source $::env(READ_SIGNOFF_SDC)
  set ::clock_tree_built 1
  set ::TIMING_MODE $::env(READ_MODE)
  set ::env(TIMING_MODE) $::env(READ_MODE)
  source $::env(READ_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(READ_SDC)
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because loads set after the first reading are
# timed on stale net models otherwise
read_spef $::env(READ_SPEF)

# Write the worst slacks and the slack at every port and register input
set channel [open $output.tmp w]
foreach clock [all_clocks] {
  puts $channel "clock\t[get_full_name $clock]\t[get_property $clock period]"
}
puts $channel "worst\tsetup\t[sta::worst_slack_cmd max]"
puts $channel "worst\thold\t[sta::worst_slack_cmd min]"
set pins [concat [all_inputs] [all_outputs] [all_registers -data_pins]]
foreach pin $pins {
  puts $channel "pin\t[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}

# Write the position code that each tile instance sees
foreach instance [get_cells -hierarchical -filter "ref_name == mlse_tile"] {
  set code ""
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    append code [sta::pin_sim_logic_value [get_pins [get_full_name $instance]/tile_pos\[$bit\]]]
  }
  puts $channel "position\t[get_full_name $instance]\t$code"
}
close $channel
file rename -force $output.tmp $output
puts "read_views: [llength $pins] pins, wrote $output"
