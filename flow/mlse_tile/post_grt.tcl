# Hold repair on the global route

# Repair hold on its own with the routing margin, then route the changed nets
# The stock repair answers setup and hold together with the margin of the tree
# step, which mends only what misses, and detailed routing takes a few ps more.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(TILE_ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

# Write the guides again for the changed nets
write_guides $::env(RESULTS_DIR)/route.guide
