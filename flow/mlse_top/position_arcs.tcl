# Tile arcs that the position codes rule out

# The tied tile_pos of each tile selects whether it drives a lane or passes it
# on, which lanes its node reads and which boundary slots it takes. The tile's
# timing model keeps every arc on every bit, so without these cuts the lanes and
# buses chain all sixteen tiles into paths that the netlist cannot take. The
# rules below follow the position decoder of the tile.

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] [$inst getName]]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set tile_count [llength $tiles]
set lane_bits [expr {[llength [get_pins "[lindex $tiles 0]/west_lane_in*"]] / 3}]
set slot_bits [expr {[llength [get_pins "[lindex $tiles 0]/west_slot_in*"]] / 17}]

# Lanes as output, input, place in the ports, the tiles that drive it and the tiles that read it
set lanes {
  {east_lane_out west_lane_in 0 {$k % 4 == 0}           {$k % 4 == 1}}
  {east_lane_out west_lane_in 1 {$k % 8 == 1}           {$k % 8 == 3}}
  {east_lane_out west_lane_in 2 {$k == 3 || $k == 7}    {$k == 7}}
  {west_lane_out east_lane_in 0 {$k % 2 == 1}           {$k % 2 == 0 && $k < 15}}
  {west_lane_out east_lane_in 1 {$k % 4 == 2}           {$k % 4 == 1}}
  {west_lane_out east_lane_in 2 {$k % 8 == 5}           {$k % 8 == 3}}
  {west_lane_out east_lane_in 3 {$k == 11}              {$k == 7}}
}

# Slots a tile reads, as input port and slot index (slot -1 at index 0)
# A node at level l reads the slots 2^(l-1) either side of its own, and every
# tile reads slot k-1 for its resolve. A slot comes on the bus from its source;
# slots -1 and 15 come from the top between the middle tiles. The last tile has
# no node, and its decoder's default reads index 0 and its end state at index 16.
proc slot_bus {slot k tile_count} {
  if {$slot == -1 || $slot == $tile_count - 1} {
    return [expr {$k < $tile_count / 2 ? "east_slot_in" : "west_slot_in"}]
  }
  return [expr {$slot < $k ? "west_slot_in" : "east_slot_in"}]
}

proc slot_reads {k tile_count} {
  if {$k == $tile_count - 1} {
    return [list west_slot_in,0 west_slot_in,$k west_slot_in,$tile_count]
  }
  set half 1
  while {($k + 1) % (2 * $half) == 0} {
    set half [expr {2 * $half}]
  }
  set reads {}
  foreach slot [list [expr {$k - $half}] [expr {$k + $half}] [expr {$k - 1}]] {
    lappend reads [slot_bus $slot $k $tile_count],[expr {$slot + 1}]
  }
  return $reads
}

proc cut {tile from to} {
  set_disable_timing -from $from -to $to [get_cells $tile]
}

set counts [dict create pass 0 clock 0 read 0]
for {set k 0} {$k < $tile_count} {incr k} {
  set tile [lindex $tiles $k]

  # Cut the unused side of each lane, and the lanes the node does not read
  foreach lane $lanes {
    lassign $lane out in place drive_rule read_rule
    set drives [expr $drive_rule]
    set reads [expr $read_rule]
    for {set bit [expr {$place * $lane_bits}]} {$bit < ($place + 1) * $lane_bits} {incr bit} {
      if {$drives} {
        cut $tile "$in\[$bit\]" "$out\[$bit\]"
        dict incr counts pass
      } else {
        cut $tile clk "$out\[$bit\]"
        dict incr counts clock
      }
      if {!$reads} {
        cut $tile clk "$in\[$bit\]"
        dict incr counts read
      }
    }
  }

  # Cut the same on both boundary buses; tile k drives slot k, the last tile none
  set reads [slot_reads $k $tile_count]
  foreach {out in} {east_slot_out west_slot_in west_slot_out east_slot_in} {
    for {set index 0} {$index <= $tile_count} {incr index} {
      for {set bit [expr {$index * $slot_bits}]} {$bit < ($index + 1) * $slot_bits} {incr bit} {
        if {$index == $k + 1 && $k < $tile_count - 1} {
          cut $tile "$in\[$bit\]" "$out\[$bit\]"
          dict incr counts pass
        } else {
          cut $tile clk "$out\[$bit\]"
          dict incr counts clock
        }
        if {[lsearch -exact $reads $in,$index] < 0} {
          cut $tile clk "$in\[$bit\]"
          dict incr counts read
        }
      }
    }
  }
}
puts "Position codes: disabled [dict get $counts pass] pass-through, [dict get $counts clock]\
  clock-to-output and [dict get $counts read] unread input arcs in $tile_count tiles"
