# Tile row, channels and bands

# This runs in the floorplan session after outline.tcl, whose tile list and grid it uses.

set block [ord::get_db_block]
set master [[lindex $::top_tiles 0] getMaster]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
set tile_count [llength $::top_tiles]
set core [$block getCoreArea]

# Place the tiles west to east in tile order
set tile_x {}
foreach tile $::top_tiles {
  set x [expr {$::top_tile_x + [llength $tile_x] * $::top_tile_pitch}]
  place_macro -macro_name [$tile getName] -orientation R0 -exact \
    -location [list [microns $x] [microns $::top_tile_y]]
  $tile setPlacementStatus FIRM
  lappend tile_x $x
}
puts "Placed $tile_count tiles at y [microns $::top_tile_y] um, first at x [microns $::top_tile_x] um"

# Move the horizontal tracks of the pin layers onto the tiles' edge pins
set residues [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] != "HORIZONTAL" || [$grid getNumGridPatternsY] != 1} {
        continue
      }
      set step [lindex [$grid getGridPatternY 0] 2]
      set center [expr {$::top_tile_y + ([$box yMin] + [$box yMax]) / 2}]
      dict incr residues [list [$layer getName] [expr {$center % $step}]]
    }
  }
}
set chosen [dict create]
dict for {key count} $residues {
  lassign $key layer_name residue
  if {![dict exists $chosen $layer_name] || $count > [lindex [dict get $chosen $layer_name] 1]} {
    dict set chosen $layer_name [list $residue $count]
  }
}
dict for {layer_name choice} $chosen {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set residue [lindex $choice 0]
  if {$y_origin % $y_step != $residue} {
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer_name -x_offset [microns $x_origin] -x_pitch [microns $x_step] \
      -y_offset [microns $residue] -y_pitch [microns $y_step]
    puts "Moved the $layer_name tracks to an offset of [microns $residue] um"
  }
}

# Check that the tile's edge pins land on the top's tracks
# Every tile sits on the same grid offsets, so the first one stands for all.
set on_track 0
set off_track 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] == "VERTICAL"} {
        set center [expr {$::top_tile_x + ([$box xMin] + [$box xMax]) / 2}]
        lassign [$grid getGridPatternX 0] origin count step
      } else {
        set center [expr {$::top_tile_y + ([$box yMin] + [$box yMax]) / 2}]
        lassign [$grid getGridPatternY 0] origin count step
      }
      if {($center - $origin) % $step == 0} {
        incr on_track
      } else {
        incr off_track
      }
    }
  }
}
puts "Tile pin shapes on the top's tracks: $on_track, off: $off_track"

# Keep logic out of the channels and end strips; repeaters, taps and fill may go there
set tile_top [expr {$::top_tile_y + $tile_height}]
set gaps [list [list [$core xMin] [lindex $tile_x 0]]]
for {set index 1} {$index < $tile_count} {incr index} {
  lappend gaps [list [expr {[lindex $tile_x $index-1] + $tile_width}] [lindex $tile_x $index]]
}
lappend gaps [list [expr {[lindex $tile_x end] + $tile_width}] [$core xMax]]
foreach gap $gaps {
  set blockage [odb::dbBlockage_create $block [lindex $gap 0] $::top_tile_y [lindex $gap 1] $tile_top]
  $blockage setSoft
}
puts "Soft placement blockages over [llength $gaps] channels and end strips"

proc instances_matching {block patterns} {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matches $inst
        break
      }
    }
  }
  return $matches
}

# Add the logic that feeds a group's registers, back to other registers, ports and tiles
proc with_fan_in {insts} {
  set members [dict create]
  set nets {}
  foreach inst $insts {
    dict set members $inst 1
    lappend nets {*}[input_nets $inst]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $members $driver] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set members $driver 1
      lappend nets {*}[input_nets $driver]
    }
  }
  return [dict keys $members]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Find the registers whose every load lies in a group, such as the last valid stage before the outputs
proc registers_feeding {block members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $inside $inst]} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![dict exists $inside [$load getInst]]} {
            incr outside
          }
        }
      }
    }
    if {$loads > 0 && $outside == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  return $area
}

proc fence {block name members x0 y0 x1 y1} {
  if {[llength $members] == 0} {
    error "no instance belongs in region $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells, %.0f um2 in %s x %s um (%.0f%%)" $name [llength $members] \
    [expr {[cell_area $members] / double($::top_dbu) / $::top_dbu}] [microns [expr {$x1 - $x0}]] \
    [microns [expr {$y1 - $y0}]] [expr {100.0 * [cell_area $members] / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# Fence the output registers and the logic that feeds them into the south band
set south_members [with_fan_in [instances_matching $block $::env(TOP_SOUTH_CELLS)]]
set south_members [with_fan_in [concat $south_members [registers_feeding $block $south_members]]]
fence $block south_band $south_members [$core xMin] [$core yMin] [$core xMax] $::top_tile_y

# Fence the block-level logic and its fan-in into the middle of the north band, above the two middle tiles
# The placer keeps other cells out of a region, so the input slices of the tiles beneath join it.
# The region grows by a tile on each side until its cells fit at the target density.
set band_height [expr {[$core yMax] - $tile_top}]
for {set span 1} {$span <= $tile_count / 2} {incr span} {
  set first [expr {$tile_count / 2 - $span}]
  set last [expr {$tile_count / 2 - 1 + $span}]
  set patterns $::env(TOP_MIDDLE_CELLS)
  for {set index $first} {$index <= $last} {incr index} {
    lappend patterns [format $::env(TOP_INPUT_CELLS) $index]
  }
  set members {}
  foreach inst [with_fan_in [instances_matching $block $patterns]] {
    if {[lsearch -exact $south_members $inst] < 0} {
      lappend members $inst
    }
  }
  set middle_x0 [lindex $tile_x $first]
  set middle_x1 [expr {[lindex $tile_x $last] + $tile_width}]
  if {[cell_area $members] <= $::env(TOP_MIDDLE_DENSITY) * ($middle_x1 - $middle_x0) * $band_height} {
    break
  }
}
fence $block north_middle $members $middle_x0 $tile_top $middle_x1 [$core yMax]

