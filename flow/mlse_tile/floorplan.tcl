# Tile outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's cell area
# Plain flops count at their scan twin's size, because the swap follows the
# floorplan and placement starts from the scan netlist.
set netlist_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_} scan_name]} {
    set master [$db findMaster $scan_name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
}

# Fix the outline
# The outline was derived once from the frozen netlist at 57 % starting
# utilization and a 5:1 aspect, and is now fixed, so that every route of the
# tile drops into the lane floorplan unchanged.
set die_width $::env(TILE_DIE_WIDTH)
set die_height $::env(TILE_DIE_HEIGHT)
set margin $::env(TILE_CORE_MARGIN)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
if {abs($core_height + 2 * $margin - $die_height) > 0.0005} {
  error [format "tile height %.3f um is not %d rows of %.3f um plus the margins" $die_height $rows $row_height]
}
set core_area [expr {$core_width * $core_height}]

# Report the outline
puts [format "Tile netlist: %d cells, %.1f um2, %d plain flops" [llength [$block getInsts]] $netlist_area $flops]
puts [format "Tile after scan swap: %.1f um2" $scan_area]
puts [format "Tile die: %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]
puts [format "Tile aspect %.2f, starting utilization %.1f %% (netlist alone %.1f %%) against %s %%" \
  [expr {$die_height / $die_width}] [expr {100.0 * $scan_area / $core_area}] [expr {100.0 * $netlist_area / $core_area}] \
  $::env(TILE_UTILIZATION)]

# Hand the outline to the flow, which makes the rows from it
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
