# Top scan chains

# Chain i runs from scan_in[i] through both chains of tile i, whose last
# scan_out pin drives scan_out[i]. The top's flops are cut into one share a
# chain, west to east, and each share goes in between the tile's two chains.
# Between the chains, no scan path leaves a tile and comes back into it, so
# that the tile's timing model times every scan path as flat timing does: a
# model cannot remove the clock pessimism common inside the tile.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
  return [list [expr {[$box xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net on a pin, made if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_si {inst net} {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
}

# Follow a net through repeaters to the port that it reaches
# From the middle of the north edge, placement's repair strings many
# repeaters along the band to the tiles at the row's ends.
proc reached_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Order a share from a start point, always to the nearest flop left
proc nearest_order {flops start} {
  set ordered {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance [distance $here [centre [lindex $flops 0]]]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set length [distance $here [centre [lindex $flops $index]]]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    set here [centre $inst]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# Find the tiles in row order
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set chains [llength $tiles]

# Collect the top's scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set count [llength $flops]
if {$count < $chains} {
  error "SCAN: $count scan flops for $chains chains"
}

# Connect the scan enables
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  set se [$inst findITerm SE]
  if {[$se getNet] ne "NULL"} {
    $se disconnect
  }
  $se connect $scan_en
}

# Stitch each chain's share between the two chains of its tile
set total_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile [lindex $tiles $chain]
  set first_out [$tile findITerm "scan_out\[0\]"]
  set second_in [$tile findITerm "scan_in\[1\]"]
  set tile_out [$tile findITerm "scan_out\[1\]"]
  set head_net [$first_out getNet]
  if {$head_net eq "NULL" || [$second_in getNet] ne $head_net} {
    error "SCAN: [$tile getName]/scan_out\[0\] does not drive its own scan_in\[1\]"
  }
  if {[reached_port [$tile_out getNet]] ne "scan_out\[$chain\]"} {
    error "SCAN: [$tile getName]/scan_out\[1\] does not reach scan_out\[$chain\]"
  }
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  # Order the share from the tile's first chain, always to the nearest flop
  set order [nearest_order [lrange $flops $first $last] [iterm_centre $first_out]]

  # Feed the first flop from the tile's first chain
  $second_in disconnect
  connect_si [lindex $order 0] $head_net
  set length [distance [iterm_centre $first_out] [centre [lindex $order 0]]]

  # Chain each flop's QN into the next SI
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    connect_si $inst [pin_net $previous QN]
    set length [expr {$length + [distance [centre $previous] [centre $inst]]}]
    set previous $inst
  }

  # Drive the tile's second chain from the last flop, through a buffer beside it
  lassign [centre $previous] x y
  set buffer [odb::dbInst_create $block $buffer_master "scan_share_${chain}_buffer"]
  set tail_net [odb::dbNet_create $block "scan_share_${chain}_tail"]
  [$buffer findITerm A] connect [pin_net $previous QN]
  [$buffer findITerm Y] connect $tail_net
  $second_in connect $tail_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set length [expr {$length + [distance [centre $previous] [iterm_centre $second_in]]}]

  set total_length [expr {$total_length + $length}]
  set x_first [lindex [centre [lindex $flops $first]] 0]
  set x_last [lindex [centre [lindex $flops $last]] 0]
  set tile_box [$tile getBBox]
  puts [format "Scan chain %d: %s chain 0, %d top flops from x %.1f to %.1f um (tile %.1f to %.1f um), %.0f um, %s chain 1" \
    $chain [$tile getName] [llength $order] [expr {$x_first / double($dbu)}] [expr {$x_last / double($dbu)}] \
    [expr {[$tile_box xMin] / double($dbu)}] [expr {[$tile_box xMax] / double($dbu)}] \
    [expr {$length / double($dbu)}] [$tile getName]]
}
puts [format "Scan chains: %d top flops in %d chains, %.0f um between neighbours" $count $chains \
  [expr {$total_length / double($dbu)}]]

# Put the new buffers on the supplies
global_connect
