# Top settings of the router, read by every stage

# Repair every end that can meet, also where the tile models leave some lane and slot paths short
# whatever the top does; without it the repair stops at those. The setting stays in the database.
set_opt_config -close_reachable 1

# Spend area on speed
# The broadcasts across the row (cfg_level, eq_valid, the internal reset) came
# out of repair as chains of the smallest buffers, 15 to 25 ps short after
# routing, while the top's cells take a few percent of the core.
set_opt_config -area_per_period 20

# Estimate wires from the platform's extraction rules
# With the layer values alone, the tree step priced a 300 um clock net into the
# south band at 14 ps, which global routing then put at 56 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)

# Route the equalizer's flags and the level broadcast on the upper layers
# Their sources stand at the middle of the row, and they reach the slices and
# tiles at its ends through 330 um of wire, within the 534 ps that the flags'
# input delay leaves and the 462 ps that the tiles' models leave the levels.
set late_nets [get_nets -quiet {eq_valid eq_valid_buffered eq_cfg eq_cfg_buffered}]
foreach pin [get_pins -quiet u_config.u_levels.q*/QN] {
  lappend late_nets {*}[get_nets -quiet -of_objects $pin]
}
if {[llength $late_nets] > 0} {
  set_net_routing -layers M6-M7 $late_nets
}
