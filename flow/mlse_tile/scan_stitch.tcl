# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 2
set band [expr {2 * 0.27 * $dbu}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Buffer between two nets, placed at a point
proc add_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove a cell that drives nothing, and whatever fed only it
proc remove_if_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $net
  }
  puts "Scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        remove_if_unused [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Order flops down or up a column in bands of two rows, snaking across
proc column_order {flops downward band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    set across [expr {$row % 2 == 0 ? $x : -$x}]
    set along [expr {$downward ? -$row : $row}]
    lappend keyed [list $along $across $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Collect the scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count == 0} {
  error "SCAN: no scan flops to stitch"
}

# Cut the tile into four columns of equal flop counts
# Chain 0 runs down the westmost column and up the next, chain 1 down the
# third and up the eastmost, so both start and end on the north edge.
set columns {}
for {set c 0} {$c < 2 * $chains} {incr c} {
  set first [expr {$c * $count / (2 * $chains)}]
  set last [expr {($c + 1) * $count / (2 * $chains) - 1}]
  set column {}
  foreach item [lrange $flops $first $last] {
    lappend column [lindex $item 1]
  }
  lappend columns $column
}

# Connect the scan enables
set scan_en [[$block findBTerm scan_en] getNet]
foreach item $flops {
  set se [[lindex $item 1] findITerm SE]
  if {[$se getNet] ne "NULL"} {
    $se disconnect
  }
  $se connect $scan_en
}

# Stitch each chain
set core [$block getCoreArea]
set total_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [concat \
    [column_order [lindex $columns [expr {2 * $chain}]] 1 $band] \
    [column_order [lindex $columns [expr {2 * $chain + 1}]] 0 $band]]

  # Buffer the scan input and feed the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  set first_si [[lindex $order 0] findITerm SI]
  if {[$first_si getNet] ne "NULL"} {
    $first_si disconnect
  }
  set head_net [odb::dbNet_create $block "scan_in_${chain}_head"]
  $first_si connect $head_net
  lassign [centre [lindex $order 0]] x y
  add_buffer "scan_in_${chain}_buffer" $buffer_master $port_net $head_net $x [expr {[$core yMax] - int(0.27 * $dbu)}]

  # Chain each flop's QN into the next SI
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect [pin_net $previous QN]
    lassign [centre $previous] x0 y0
    lassign [centre $inst] x1 y1
    set total_length [expr {$total_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
  }

  # Take the scan output off its tie and drive it from the last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      remove_if_unused [$iterm getInst]
    }
  }
  lassign [centre $previous] x y
  add_buffer "scan_out_${chain}_buffer" $buffer_master [pin_net $previous QN] $port_net $x [expr {[$core yMax] - int(0.27 * $dbu)}]

  puts "Scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [$previous getName]"
}
puts [format "Scan chains: %d flops in %d chains, %.0f um between neighbours" $count $chains [expr {double($total_length) / $dbu}]]

# Put the new buffers on the supplies
global_connect
