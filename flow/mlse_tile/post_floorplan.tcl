# Scan swap and scan enable

# Swap the flops for scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl

# Leave scan_en free for the rest of the flow
# The constraints hold it at 0 in func, which would leave it without a buffer
# tree and the shift paths without hold repair.
unset_case_analysis [get_ports scan_en]
