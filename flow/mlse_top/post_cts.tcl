# Tile clock tree and timing repair on the built tree

set flow_dir [file dirname [info script]]

# Read the constraints again with the tree built
# The port budgets count from the port registers' mean clock arrival, which the
# constraints can only find once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Join the tile tree and match it to the top's tree
source [file join $flow_dir clock_match.tcl]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free, as from the floorplan on
unset_case_analysis [get_ports scan_en]

# Time scan_en's earliest change as in shift, and its latest at the clock edge
# The func constraints give scan_en no delay, so without these lines no repair
# sees its hold checks, which shift times from 0 ps, nor the length of its tree.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]

# Keep each change of the configuration broadcast at a tile later than the
# tile's own constraints assume
# The tile's hold repair took cfg_level to change no sooner than 30 ps after
# the mean clock of its registers, and the routed tile keeps at most 31.7 ps
# of hold slack at those pins at FF. A top hold slack of 35 ps at every
# cfg_level pin therefore keeps each change at least 3 ps after those 30 ps.
# The broadcast's registers stand right above tiles 7 and 8, one inverter from
# some pins, where the margin of 2 ps alone let two pins change at 28.3 and
# 29.9 ps. A minimum delay adds its value to the hold requirement. Only the
# flow reads it; sign-off times the constraints as written.
set cfg_pins [get_pins */cfg_level*]
set_min_delay 35 -to $cfg_pins
puts "Configuration broadcast: 35 ps of hold margin at [llength $cfg_pins] tile pins"

# Launch the equalizer's inputs later by the router's reading of the reference
# The router's timer launches them from the reference register's early clock,
# the sign-off's from its late one, 11 ps later at SS. The constraints carry
# the later launch into the next stages' files, and sign-off reads the
# project's own.
set_input_delay {*}[at_mean_arrival clk] -max [expr {355 + $::env(TOP_INPUT_LAUNCH_MARGIN)}] [get_ports eq_*]
estimate_parasitics -placement

# Report the tree, with the tiles' own insertion
report_clock_skew
report_clock_latency -include_internal_latency

# Repair setup and hold, then legalize
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
