# Setup repair on the placement

# Buffer the nets that join an input pin straight to an output pin
# Slots 0 and 1 cross the tile as plain wires, which the port buffering leaves
# alone. Every port must meet a buffer of its own, and hold repair no longer
# puts any on these nets once the slot inputs' earliest change is known, so
# each net gets one buffer at its input pin and one at its output pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set feedthroughs 0

# Make a buffer 2 um inside the core from a pin, from one net onto another
proc feedthrough_buffer {name master input output pin} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - [[$buffer getMaster] getWidth], [$box xMin]))}]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  return $buffer
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] > 0} {
    continue
  }
  set outputs {}
  foreach other [$net getBTerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      lappend outputs $other
    }
  }
  if {[llength $outputs] == 0} {
    continue
  }
  set name "feedthrough_[incr feedthroughs]"
  set middle_net [odb::dbNet_create $block "${name}_middle"]
  set output_net [odb::dbNet_create $block "${name}_output"]
  foreach output $outputs {
    $output disconnect
    $output connect $output_net
  }
  feedthrough_buffer ${name}_in $buffer_master $net $middle_net $bterm
  feedthrough_buffer ${name}_out $buffer_master $middle_net $output_net [lindex $outputs 0]
  puts "Feedthrough: [$bterm getName] to [[lindex $outputs 0] getName] through ${name}_in and ${name}_out"
}
global_connect

# Size and buffer the failing paths before the cells are legalized
estimate_parasitics -placement
repair_timing_helper -setup
