# Timing repair on the built tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# Leave scan_en free, as from the floorplan on
unset_case_analysis [get_ports scan_en]

# Time scan_en's earliest change as in shift
# The func constraints give scan_en no delay, so without this line no repair
# sees its hold check, which shift times from 0 ps.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# Even out the bands of the trunk
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# Stitch the scan chains along the leaves of the balanced tree
if {$::env(TILE_SCAN_ORDER)} {
  source [file join [file dirname [info script]] scan_order.tcl]
}

# Read the constraints again on the balanced tree
# The register that stands for the mean clock arrival moves with the balancing,
# and a stale one left the lane inputs' hold checks about 18 ps too easy.
read_sdc $::env(TILE_SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
estimate_parasitics -placement

# Report the tree
report_clock_skew
report_clock_latency

# Repair setup and hold, then legalize
repair_timing_helper

# Repair hold once more on its own
# The combined repair's last setup passes resize and move cells on the same
# lane inputs, so hold gets the last word.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
