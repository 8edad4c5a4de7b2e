# Setup repair of the placed top

# Repair setup on the legal placement, so that the tree step starts from placed timing
# that already meets where the top's own cells decide it.
# The stage does not bar the flow's unused cells itself.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement

# Move logic that the legalizer put into a channel two rows into the nearest band
# The channels carry soft blockages, which admit the repair's new cells; only repeaters may stay.
# Two rows keep the legalizer from taking the channel's end row, which is as near as the band's first.
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell == "" || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $channels {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      if {2 * $y > [$box yMin] + [$box yMax]} {
        $inst setLocation $x [expr {[$box yMax] + 2 * [$master getHeight]}]
      } else {
        $inst setLocation $x [expr {[$box yMin] - 3 * [$master getHeight]}]
      }
      incr moved
      break
    }
  }
}
puts "Moved $moved logic cells out of the channels"
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
