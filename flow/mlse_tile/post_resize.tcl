# Setup repair on the placement

# Size and buffer the failing paths before the cells are legalized
estimate_parasitics -placement
repair_timing_helper -setup
