# Functional ECO 1: repair of the routed top on the router

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN_DB) eco.sdc
set block [ord::get_db_block]

# Keep every start cell where and as it is
# The cells of the frozen top are found by name in its routed database; the
# repair may add cells and size the new ones, and never moves, sizes or
# removes a start cell.
set start_names {}
set start_file [open $::env(ECO_START_NAMES)]
foreach name [split [read $start_file] \n] {
  if {$name ne ""} {
    dict set start_names $name 1
  }
}
close $start_file
set held {}
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_dont_touch [lmap inst $held {$inst getName}]
puts "eco: [llength $held] start cells held"

# Repair setup, hold and limits on extracted wires, as for the frozen top
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. flow mlse_top padding.tcl]
repair_routed_timing -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -more_rounds -all_gains
detailed_route -droute_end_iter 64 -verbose 1

# Fill the rows again and free the start cells
filler_placement $::env(FILL_CELLS)
global_connect
unset_dont_touch [lmap inst $held {$inst getName}]
foreach inst $held {
  $inst setPlacementStatus [dict get $status [$inst getName]]
}

write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb"
