# Tile views for one corner

# Load one corner alone
# With several corners loaded, every view would take the slow corner's
# clock-to-output.
set corner $::env(TILE_CORNER)
set libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(TILE_DB)
set stage [string index [file tail $::env(TILE_DB)] 0]

# Read the func constraints without driving cells
# A driving cell on the clock port would be counted into every arc.
set ::TIMING_MODE func
set ::TIMING_VIEW 1
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TILE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extract a routed stage, estimate an earlier one
# The router's timer takes an extraction only through a SPEF file.
source $::env(LAYER_PARASITICS_FILE)
if {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/views_$corner.spef
  read_spef $::env(REPORTS_DIR)/views_$corner.spef
} else {
  estimate_parasitics -placement
}

# Keep the tree's own latency, without any source latency
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name mlse_tile_$corner $::env(TILE_VIEWS)/mlse_tile_$corner.lib
puts "Wrote $::env(TILE_VIEWS)/mlse_tile_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/mlse_tile.lef
  puts "Wrote $::env(TILE_VIEWS)/mlse_tile.lef"
}
