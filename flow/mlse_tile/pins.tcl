# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set centre [expr {$die_width / 2}]

# Tracks of a layer in a window, clear of the supply straps
# Each strap blocks its own span and one track pitch to either side.
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [$layer getPitch]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lappend blocked [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Pick count positions spread evenly over a list of tracks
proc spread {tracks count} {
  set available [llength $tracks]
  if {$count > $available} {
    error "PINS: $count pins but only $available free tracks"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    if {$count == 1} {
      set index [expr {$available / 2}]
    } else {
      set index [expr {round(double($i) * ($available - 1) / ($count - 1))}]
    }
    lappend picked [lindex $tracks $index]
  }
  return $picked
}

# Merge two pin lists in proportion to their lengths
proc interleave {first second} {
  set keyed {}
  set n [llength $first]
  for {set i 0} {$i < $n} {incr i} {
    lappend keyed [list [expr {($i + 0.5) / $n}] [lindex $first $i]]
  }
  set n [llength $second]
  for {set i 0} {$i < $n} {incr i} {
    lappend keyed [list [expr {($i + 0.5) / $n + 1e-6}] [lindex $second $i]]
  }
  set merged {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend merged [lindex $item 1]
  }
  return $merged
}

# Bits of a bus, low index first
proc bits {bus low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Count the bits of a bus
proc width {bus} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# Check that every port exists before placing
proc place {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "PINS: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Clock at the middle of the north edge
set north_tracks [free_tracks M5 0 $die_width]
set clock_x [lindex $north_tracks 0]
foreach x $north_tracks {
  if {abs($x - $centre) < abs($clock_x - $centre)} {
    set clock_x $x
  }
}
place clk M5 $clock_x $die_height
puts [format "Pin clk at %.3f um" $clock_x]

# Order the other north pins from the corners towards the clock
# Scan inputs and outputs sit at a quarter and three quarters of each half,
# above the columns that their chains run down and up.
set west_north [interleave [bits cfg_level 0 47] [bits sym_data 0 17]]
set west_north [linsert $west_north [expr {[llength $west_north] * 3 / 4}] {scan_out[0]}]
set west_north [linsert $west_north [expr {[llength $west_north] / 4}] {scan_in[0]}]
lappend west_north sym_valid rst_n {tile_pos[0]} {tile_pos[1]}
set east_north [interleave [bits sym_data 18 35] [bits cfg_level 48 95]]
set east_north [linsert $east_north [expr {[llength $east_north] * 3 / 4}] {scan_out[1]}]
set east_north [linsert $east_north [expr {[llength $east_north] / 4}] {scan_in[1]}]
set east_north [concat {{tile_pos[2]} {tile_pos[3]} scan_en cfg_we} $east_north]

# Place the north pins on M5
set corner_gap 1.0
set clock_gap 0.5
set west_x [spread [free_tracks M5 $corner_gap [expr {$clock_x - $clock_gap}]] [llength $west_north]]
foreach name $west_north x $west_x {
  place $name M5 $x $die_height
}
set east_x [spread [free_tracks M5 [expr {$clock_x + $clock_gap}] [expr {$die_width - $corner_gap}]] [llength $east_north]]
foreach name $east_north x $east_x {
  place $name M5 $x $die_height
}
puts "North edge: [expr {[llength $west_north] + [llength $east_north] + 1}] pins on M5"

# Place the decisions on the south edge
set south [bits dec_data 0 [expr {[width dec_data] - 1}]]
foreach name $south x [spread [free_tracks M5 $corner_gap [expr {$die_width - $corner_gap}]] [llength $south]] {
  place $name M5 $x 0
}
puts "South edge: [llength $south] pins on M5"

# Pair each west pin with its east twin
# Lanes are interleaved bit by bit, so that the operand selects of a node
# find every lane's copy of a bit side by side; the slot buses follow.
set lane_width 112
set eastbound [expr {[width west_lane_in] / $lane_width}]
set westbound [expr {[width west_lane_out] / $lane_width}]
set slot_width [width west_slot_in]
set twins {}
for {set bit [expr {$lane_width - 1}]} {$bit >= 0} {incr bit -1} {
  for {set lane 0} {$lane < $westbound} {incr lane} {
    set i [expr {$lane * $lane_width + $bit}]
    lappend twins [list "west_lane_out\[$i\]" "east_lane_in\[$i\]"]
  }
  for {set lane 0} {$lane < $eastbound} {incr lane} {
    set i [expr {$lane * $lane_width + $bit}]
    lappend twins [list "west_lane_in\[$i\]" "east_lane_out\[$i\]"]
  }
}
for {set bit [expr {$slot_width - 1}]} {$bit >= 0} {incr bit -1} {
  lappend twins [list "west_slot_out\[$bit\]" "east_slot_in\[$bit\]"]
  lappend twins [list "west_slot_in\[$bit\]" "east_slot_out\[$bit\]"]
}

# Spread the twins over the middle half of the side edges, M4 and M6 in turn
set low [expr {$die_height / 4}]
set high [expr {$die_height * 3 / 4}]
set on_m4 [expr {([llength $twins] + 1) / 2}]
set on_m6 [expr {[llength $twins] / 2}]
set m4_y [lreverse [spread [free_tracks M4 $low $high] $on_m4]]
set m6_y [lreverse [spread [free_tracks M6 $low $high] $on_m6]]
set k 0
foreach pair $twins {
  if {$k % 2 == 0} {
    set layer M4
    set y [lindex $m4_y [expr {$k / 2}]]
  } else {
    set layer M6
    set y [lindex $m6_y [expr {$k / 2}]]
  }
  place [lindex $pair 0] $layer 0 $y
  place [lindex $pair 1] $layer $die_width $y
  incr k
}
puts [format "Side edges: %d twin pairs from %.3f to %.3f um, %d on M4 and %d on M6" \
  [llength $twins] $low $high $on_m4 $on_m6]

# Check that nothing is left unplaced
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "PINS: $unplaced pins left unplaced"
}
