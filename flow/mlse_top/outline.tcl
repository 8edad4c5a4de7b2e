# Top outline

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc microns {dbu_value} {
  return [format %.3f [expr {$dbu_value / double($::top_dbu)}]]
}

# Find the tiles and their master
set block [ord::get_db_block]
set ::top_dbu [$block getDbUnitsPerMicron]
set ::top_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend ::top_tiles [list $index $inst]
  }
}
set ::top_tiles [lmap entry [lsort -integer -index 0 $::top_tiles] {lindex $entry 1}]
set tile_count [llength $::top_tiles]
if {$tile_count == 0} {
  error "no hardened tile in the netlist"
}
set master [[lindex $::top_tiles 0] getMaster]
foreach tile $::top_tiles {
  if {[$tile getMaster] != $master} {
    error "[$tile getName] is not a [$master getName]"
  }
}
set tile_width [$master getWidth]
set tile_height [$master getHeight]
puts "Tiles: $tile_count of [$master getName], [microns $tile_width] x [microns $tile_height] um"

# Collect the grid that the tile columns must sit on
# Rows and vertical tracks count from the die origin, so the tile's x steps by both. Its y needs
# only the row grid, because floorplan.tcl moves the horizontal tracks onto the tile's edge pins.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    set site_width [$site getWidth]
    set row_height [$site getHeight]
  }
}
set column_step $site_width
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getType] == "ROUTING" && [$layer getDirection] == "VERTICAL"} {
        set column_step [lcm $column_step [$layer getPitchX]]
      }
    }
  }
}
puts "Tile columns step by [microns $column_step] um"

# Choose the tile pitch with the channel nearest its target
set channel_target [expr {round($::env(TOP_CHANNEL_WIDTH) * $::top_dbu)}]
set channel_limit [expr {round($::env(TOP_CHANNEL_MAX) * $::top_dbu)}]
set steps [expr {round(double($tile_width + $channel_target) / $column_step)}]
set ::top_tile_pitch [expr {$steps * $column_step}]
if {$::top_tile_pitch - $tile_width > $channel_limit} {
  set ::top_tile_pitch [expr {$::top_tile_pitch - $column_step}]
}
set channel [expr {$::top_tile_pitch - $tile_width}]
if {$channel <= 0 || $channel > $channel_limit} {
  error "no tile pitch gives a channel of at most $::env(TOP_CHANNEL_MAX) um"
}
puts "Tile pitch [microns $::top_tile_pitch] um, channel [microns $channel] um"

# Place the row of tiles inside the end strips and the bands
set margin [expr {round($::env(TOP_CORE_MARGIN) * $::top_dbu)}]
set end_strip [expr {round($::env(TOP_END_STRIP) * $::top_dbu)}]
set south_band [expr {round($::env(TOP_SOUTH_BAND) * $::top_dbu)}]
set north_band [expr {round($::env(TOP_NORTH_BAND) * $::top_dbu)}]

set core_x0 [expr {(($margin + $site_width - 1) / $site_width) * $site_width}]
set ::top_tile_x [expr {(($core_x0 + $end_strip + $column_step - 1) / $column_step) * $column_step}]
set row_end [expr {$::top_tile_x + ($tile_count - 1) * $::top_tile_pitch + $tile_width}]
set core_x1 [expr {$core_x0 + (($row_end + $::top_tile_x - 2 * $core_x0 + $site_width - 1) / $site_width) * $site_width}]
set die_x1 [expr {$core_x1 + $margin}]

set core_y0 [expr {(($margin + $row_height - 1) / $row_height) * $row_height}]
set ::top_tile_y [expr {$core_y0 + (($south_band + $row_height - 1) / $row_height) * $row_height}]
set rows [expr {($::top_tile_y + $tile_height + $north_band - $core_y0 + $row_height - 1) / $row_height}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_y1 [expr {$core_y1 + $margin}]

# Hold the outline to the fixed one
# The tiles, channels and bands must give exactly the top's fixed outline.
if {[microns $die_x1] != [format %.3f $::env(TOP_DIE_WIDTH)] || [microns $die_y1] != [format %.3f $::env(TOP_DIE_HEIGHT)]} {
  error "the row gives a die of [microns $die_x1] x [microns $die_y1] um, not the fixed $::env(TOP_DIE_WIDTH) x $::env(TOP_DIE_HEIGHT) um"
}
set ::env(DIE_AREA) "0 0 [microns $die_x1] [microns $die_y1]"
set ::env(CORE_AREA) "[microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]"
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Aspect %.2f, south band %s um, north band %s um" \
  [expr {double($die_x1) / $die_y1}] [microns [expr {$::top_tile_y - $core_y0}]] \
  [microns [expr {$core_y1 - $::top_tile_y - $tile_height}]]]
