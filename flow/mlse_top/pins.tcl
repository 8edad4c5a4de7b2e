# Top pins

# Hooks run inside a procedure, so the pin procedures share these as globals.
set block [ord::get_db_block]
set ::pin_dbu [$block getDbUnitsPerMicron]
set ::pin_die [$block getDieArea]
set ::pin_layer [[ord::get_db_tech] findLayer $::env(TOP_PIN_LAYER)]
lassign [[$block findTrackGrid $::pin_layer] getGridPatternX 0] ::track_first ::track_count ::track_step
set width [expr {[$::pin_layer getWidth] / double($::pin_dbu)}]
set ::pin_size [list $width [expr {4 * $width}]]

# Find the tiles in row order
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set tile_count [llength $tiles]
set west_box [[lindex $tiles [expr {$tile_count / 2 - 1}]] getBBox]
set east_box [[lindex $tiles [expr {$tile_count / 2}]] getBBox]
set middle_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]

# Follow a port through the fewest cells to the tile pin that it feeds or that feeds it
proc tile_pin {net forward depth} {
  set nets [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return $iterm
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net == "NULL" || [$other_net getSigType] != "SIGNAL"} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next_nets $other_net
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Take the free track nearest a position, keeping a gap to the pins already placed
set ::used_tracks [dict create north {} south {}]
proc claim_track {edge x} {
  global used_tracks track_first track_step track_count
  set gap $::env(TOP_PIN_GAP_TRACKS)
  set wanted [expr {round(double($x - $track_first) / $track_step)}]
  for {set offset 0} {$offset < $track_count} {incr offset} {
    foreach index [list [expr {$wanted + $offset}] [expr {$wanted - $offset}]] {
      if {$index < 0 || $index >= $track_count} {
        continue
      }
      set free 1
      foreach taken [dict get $used_tracks $edge] {
        if {abs($taken - $index) <= $gap} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend used_tracks $edge $index
        return [expr {$track_first + $index * $track_step}]
      }
    }
  }
  error "no free track on the $edge edge"
}

proc put_pin {bterm edge x} {
  global pin_die pin_dbu pin_layer pin_size
  set y [expr {$edge == "north" ? [$pin_die yMax] : [$pin_die yMin]}]
  place_pin -pin_name [$bterm getName] -layer [$pin_layer getName] -pin_size $pin_size \
    -location [list [expr {$x / double($pin_dbu)}] [expr {$y / double($pin_dbu)}]] -force_to_die_boundary
}

# Sort the ports into tile buses, test pins and middle pins
set middle_pins [dict create north {} south {}]
set tile_pins {}
set test_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> bus
  set edge north
  foreach pattern $::env(TOP_SOUTH_PINS) {
    if {[string match $pattern $bus]} {
      set edge south
    }
  }
  if {[lsearch -exact $::env(TOP_TILE_BUSES) $bus] >= 0} {
    lappend tile_pins [list $bterm $edge]
  } elseif {[lsearch -exact $::env(TOP_TEST_BUSES) $bus] >= 0} {
    lappend test_pins [list $bterm $edge]
  } elseif {$bus == $::env(TOP_CLOCK_PIN)} {
    dict set middle_pins $edge [linsert [dict get $middle_pins $edge] 0 $bterm]
  } else {
    dict lappend middle_pins $edge $bterm
  }
}

# Put the clock, reset, scan enable and stream control pins at the middle of their edge
set spacing [expr {$::env(TOP_MIDDLE_PIN_TRACKS) * $::track_step}]
foreach edge {north south} {
  set index 0
  foreach bterm [dict get $middle_pins $edge] {
    set side [expr {$index % 2 ? -1 : 1}]
    set x [expr {$middle_x + $side * (($index + 1) / 2) * $spacing}]
    put_pin $bterm $edge [claim_track $edge $x]
    incr index
  }
  puts "Placed [llength [dict get $middle_pins $edge]] pins at the middle of the $edge edge"
}

# Put the scan inputs and outputs at the middle too, each beside the others
# Each chain's pair stands on the side of its tile, the pairs of the tiles
# nearest the middle innermost, so that the chains' wires run out along the
# edge without crossing.
set test_sides [dict create north,west {} north,east {} south,west {} south,east {}]
foreach entry $test_pins {
  lassign $entry bterm edge
  set iterm [tile_pin [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 3]
  if {$iterm == ""} {
    error "[$bterm getName] reaches no tile pin within three cells"
  }
  set box [[$iterm getInst] getBBox]
  set tile_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {$tile_x < $middle_x ? "west" : "east"}]
  dict lappend test_sides $edge,$side [list [expr {abs($tile_x - $middle_x)}] [$bterm getName] $bterm]
}
foreach edge {north south} {
  set count [llength [dict get $middle_pins $edge]]
  set next [dict create east [expr {$count / 2 + 1}] west [expr {($count - 1) / 2 + 1}]]
  set placed 0
  foreach side {west east} {
    set sign [expr {$side eq "west" ? -1 : 1}]
    foreach entry [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $test_sides $edge,$side]]] {
      set offset [dict get $next $side]
      put_pin [lindex $entry 2] $edge [claim_track $edge [expr {$middle_x + $sign * $offset * $spacing}]]
      dict set next $side [expr {$offset + 1}]
      incr placed
    }
  }
  if {$placed} {
    puts "Placed $placed test pins at the middle of the $edge edge, beside its other pins"
  }
}

# Put each symbol, decision and scan bit over or under the tile pin that it feeds or comes from
set traced 0
foreach entry $tile_pins {
  lassign $entry bterm edge
  set iterm [tile_pin [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 3]
  if {$iterm == ""} {
    error "[$bterm getName] reaches no tile pin within three cells"
  }
  set tile [$iterm getInst]
  set box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
  set pin_x [expr {([[lindex $box 0] xMin] + [[lindex $box 0] xMax]) / 2}]
  put_pin $bterm $edge [claim_track $edge [expr {[[$tile getBBox] xMin] + $pin_x}]]
  incr traced
}
puts "Placed $traced symbol and decision pins by the tile pins that they reach"
