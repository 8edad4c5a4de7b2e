# Timing repair of the routed tile on the router

# Repair hold on extracted wires, route the changes and keep the rounds that gain
# The routing stage does not bar the flow's unused cells itself.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -hold_margin $::env(TILE_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
