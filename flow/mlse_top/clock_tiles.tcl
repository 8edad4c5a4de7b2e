# Tile clock tree

# The tiles take their clock from a tree of their own, equal in length to every
# tile pin, so that lane paths between tiles see no skew from the top. The tree
# builder would balance the tile pins against the top's registers instead and
# leave them tens of picoseconds apart. The tree's root stays open until the
# top's own tree is built, and clock_match.tcl then joins the two.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::tree_master [$db findMaster $::env(TOP_TILE_CLOCK_BUFFER)]
set ::tree_segment [expr {round($::env(TOP_TILE_CLOCK_SEGMENT) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the tiles in row order and their clock pins
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set clock_pins {}
foreach tile $tiles {
  set iterm [$tile findITerm clk]
  set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
  set tile_box [$tile getBBox]
  lappend clock_pins [list $iterm [expr {[$tile_box xMin] + ([$box xMin] + [$box xMax]) / 2}]]
}

# Take the tile pins off the clock net
set clock_net [[$block findBTerm $::env(TOP_CLOCK_PIN)] getNet]
foreach entry $clock_pins {
  set iterm [lindex $entry 0]
  if {[$iterm getNet] ne $clock_net} {
    error "CLOCK: [[$iterm getInst] getName]/clk is not on the clock net"
  }
  $iterm disconnect
}

# Put the buffers two rows above the tiles, past the row kept clear at their edge
set ::tree_y [expr {[[[lindex $tiles 0] getBBox] yMax] + 2 * $row_height}]
set ::tile_clock_cells 0
set ::tile_clock_nets 0

proc tree_buffer {x input output {name ""}} {
  incr ::tile_clock_cells
  if {$name eq ""} {
    set name "clk_tile_tree_$::tile_clock_cells"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $::tree_master $name]
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$::tree_master getWidth] / 2}] $::tree_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {} {
  set net [odb::dbNet_create [ord::get_db_block] "clk_tile_tree_net_[incr ::tile_clock_nets]"]
  $net setSigType CLOCK
  return $net
}

# Drive a net from a point toward a load at another, with repeaters at equal steps
# Both halves of every branch get the same count, so the tree stays even.
proc repeat_toward {net x_from x_to} {
  set length [expr {abs($x_to - $x_from)}]
  set steps [expr {($length + $::tree_segment - 1) / $::tree_segment}]
  for {set step 1} {$step < $steps} {incr step} {
    set next [tree_net]
    tree_buffer [expr {$x_from + ($x_to - $x_from) * $step / $steps}] $net $next
    set net $next
  }
  return $net
}

# Build the branch over a run of tiles, with its buffer at the run's middle
proc branch {pins input {name ""}} {
  set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
  set output [tree_net]
  set inst [tree_buffer $x $input $output $name]
  if {[llength $pins] <= 2} {
    foreach entry $pins {
      [lindex $entry 0] connect $output
    }
    return $inst
  }
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
    set part_x [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
    branch $part [repeat_toward $output $x $part_x]
  }
  return $inst
}

if {[llength $clock_pins] & ([llength $clock_pins] - 1)} {
  error "CLOCK: [llength $clock_pins] tiles do not make an even tree"
}
branch $clock_pins "" clk_tile_tree_root

# Clock some tiles one buffer later
# The level 2 lanes into tiles 3 and 11 and the level broadcast into the row-end
# tiles came out 10 to 40 ps short at sign-off with an even tree, while the
# paths that these tiles launch keep tens of picoseconds or more.
set late_master [$db findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
foreach index $::env(TOP_LATE_CLOCK_TILES) {
  set iterm [lindex $clock_pins $index 0]
  set net [$iterm getNet]
  set late_net [tree_net]
  $iterm disconnect
  $iterm connect $late_net
  set inst [odb::dbInst_create $block $late_master clk_tile_late_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $late_net
  $inst setLocation [expr {[lindex $clock_pins $index 1] - [$late_master getWidth] / 2}] $::tree_y
  $inst setPlacementStatus PLACED
  puts "Tile clock tree: [[$iterm getInst] getName] one buffer later"
}
puts "Tile clock tree: $::tile_clock_cells buffers to [llength $clock_pins] tile pins, root open until the top's tree is built"

global_connect

# Keep the complex gates' padding for the tree step's legalization
source [file join [file dirname [info script]] padding.tcl]
