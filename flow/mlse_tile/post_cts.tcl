# Timing repair on the built tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# Leave scan_en free, as from the floorplan on
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the tree
report_clock_skew
report_clock_latency

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
