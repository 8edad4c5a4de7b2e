# Timing repair of the routed top on the router

# Repair setup and hold on extracted wires, route the changes and keep the rounds that gain
# The routing stage does not bar the flow's unused cells itself.
# Global-route estimates left the row-wide broadcasts (cfg_level, internal reset,
# eq_valid) and the root matrix's climb up the 7/8 channel 15 to 40 ps short
# of what extraction gives.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. flow mlse_top padding.tcl]
repair_routed_timing -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -more_rounds -all_gains

# Close the route
# Detailed routing stopped once with a short in the middle of the north band,
# and the repair's own reroutes can leave more; a further call goes on from the
# wires that are there.
detailed_route -droute_end_iter 64 -verbose 1
