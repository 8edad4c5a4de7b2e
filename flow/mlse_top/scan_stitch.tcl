# Top scan chains

# Chain i already runs from scan_in[i] through both chains of tile i, whose
# last scan_out pin drives scan_out[i]. The top's flops are cut into one share
# a chain, west to east, and each share goes in between that tile pin and the
# port.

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

# Find a flop whose data comes straight from an asynchronous-clear flop
# Such a flop is the register behind the reset synchronizer.
proc after_synchronizer {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match DFFASR* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Follow a net through repeaters to the port that it reaches
proc reached_port {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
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

# Stitch each chain's share between its tile and its port
set total_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile [lindex $tiles $chain]
  set tile_out [$tile findITerm "scan_out\[1\]"]
  set tail_net [$tile_out getNet]
  if {[reached_port $tail_net] ne "scan_out\[$chain\]"} {
    error "SCAN: [$tile getName]/scan_out\[1\] does not reach scan_out\[$chain\]"
  }
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  # Order the share back from the port, so that the chain ends at the flop nearest it
  # The path to the port has only the port budget in func, the one from the tile a whole cycle.
  set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_centre [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set order [lreverse [nearest_order [lrange $flops $first $last] $port_centre]]

  # Keep the register behind the reset synchronizer off the end of the chain
  if {[after_synchronizer [lindex $order end]] && [llength $order] > 1} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Feed the first flop from the tile
  $tile_out disconnect
  set head_net [odb::dbNet_create $block "scan_top_${chain}_head"]
  $tile_out connect $head_net
  connect_si [lindex $order 0] $head_net
  set length [distance [iterm_centre $tile_out] [centre [lindex $order 0]]]

  # Chain each flop's QN into the next SI
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    connect_si $inst [pin_net $previous QN]
    set length [expr {$length + [distance [centre $previous] [centre $inst]]}]
    set previous $inst
  }

  # Drive the tile's old net to the port from the last flop, through a buffer beside it
  lassign [centre $previous] x y
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect [pin_net $previous QN]
  [$buffer findITerm Y] connect $tail_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set total_length [expr {$total_length + $length}]
  set x_first [lindex [centre [lindex $flops $first]] 0]
  set x_last [lindex [centre [lindex $flops $last]] 0]
  set tile_box [$tile getBBox]
  puts [format "Scan chain %d: %s, %d top flops from x %.1f to %.1f um (tile %.1f to %.1f um), %.0f um, ends at %s" \
    $chain [$tile getName] [llength $order] [expr {$x_first / double($dbu)}] [expr {$x_last / double($dbu)}] \
    [expr {[$tile_box xMin] / double($dbu)}] [expr {[$tile_box xMax] / double($dbu)}] \
    [expr {$length / double($dbu)}] [$previous getName]]
}
puts [format "Scan chains: %d top flops in %d chains, %.0f um between neighbours" $count $chains \
  [expr {$total_length / double($dbu)}]]

# Put the new buffers on the supplies
global_connect
