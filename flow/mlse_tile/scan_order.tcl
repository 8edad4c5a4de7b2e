# Scan chains in the order of the clock tree

# Stitch the chains again once the tree is built, leaf by leaf
# The stitch after global placement follows the floorplan only, and about 2,800
# of its 4,460 neighbours sat on different leaves of the tree, up to 38 ps
# apart, which hold repair then padded. Here the flops of one leaf follow each
# other, and a chain changes leaf about once every 14 flops. The leaves still
# run down and up the same four columns, so that both chains start and end on
# the north edge.
set block [ord::get_db_block]
set chains 2

# Centre of an instance
proc order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on a pin, made if the pin is open
proc order_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a buffer that drives nothing, and whatever fed only it
proc order_remove_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      $iterm disconnect
      odb::dbNet_destroy $net
      continue
    }
    lappend inputs $net
  }
  puts "Scan order: removed [$inst getName] ([[$inst getMaster] getName])"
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
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock] || [string match SDF* [[$driver getMaster] getName]]} {
          continue
        }
        order_remove_unused $driver
      }
    }
  }
}

# Order flops from a point, each to its nearest free neighbour
proc order_nearest {flops x y} {
  set ordered {}
  set left $flops
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [order_centre [lindex $left $i]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    lassign [order_centre $inst] x y
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Group the scan flops by the clock net on their clock pin
set groups [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "SCAN ORDER: [$inst getName] has no clock"
  }
  dict lappend groups [$net getName] $inst
  incr count
}
if {$count == 0} {
  error "SCAN ORDER: no scan flops"
}

# Place each leaf at the centre of its flops, west to east
set leaves {}
dict for {net flops} $groups {
  set sx 0
  set sy 0
  foreach inst $flops {
    lassign [order_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $flops]
  lappend leaves [list [expr {$sx / $n}] [expr {$sy / $n}] $net]
}
set leaves [lsort -integer -index 0 $leaves]

# Cut the leaves into four columns of about equal flop counts
set columns {{} {} {} {}}
set seen 0
foreach leaf $leaves {
  set n [llength [dict get $groups [lindex $leaf 2]]]
  set column [expr {min(3, int((2.0 * $seen + $n) * 2 * $chains / (2.0 * $count)))}]
  lset columns $column [concat [lindex $columns $column] [list $leaf]]
  incr seen $n
}

# Run down the even columns and up the odd ones, leaf after leaf
set sequence {}
set core [$block getCoreArea]
set x [lindex [lindex [lindex $columns 0] 0] 0]
set y [$core yMax]
for {set c 0} {$c < 2 * $chains} {incr c} {
  set column [lsort -integer -index 1 [lindex $columns $c]]
  if {$c % 2 == 0} {
    set column [lreverse $column]
  }
  foreach leaf $column {
    set flops [order_nearest [dict get $groups [lindex $leaf 2]] $x $y]
    lappend sequence {*}$flops
    lassign [order_centre [lindex $flops end]] x y
  }
}

# Take the old chains off every scan input
set dropped {}
foreach inst $sequence {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net ne "NULL"} {
    $si disconnect
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend dropped [[$iterm getInst] getName]
      }
    }
  }
}

# Cut the sequence into chains of equal length and stitch them
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set order [lrange $sequence $first $last]

  # Feed the first flop from the scan input's buffer
  set in_buffer [$block findInst "scan_in_${chain}_buffer"]
  if {$in_buffer eq "NULL"} {
    error "SCAN ORDER: no scan_in_${chain}_buffer"
  }
  [[lindex $order 0] findITerm SI] connect [[$in_buffer findITerm Y] getNet]

  # Chain each flop's QN into the next SI
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [order_pin_net $previous QN]
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr crossings
    }
    set previous $inst
  }

  # Drive the scan output's buffer from the last flop
  set out_buffer [$block findInst "scan_out_${chain}_buffer"]
  if {$out_buffer eq "NULL"} {
    error "SCAN ORDER: no scan_out_${chain}_buffer"
  }
  set a [$out_buffer findITerm A]
  set old [$a getNet]
  $a disconnect
  $a connect [order_pin_net $previous QN]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend dropped [[$iterm getInst] getName]
      }
    }
  }
  puts "Scan order: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [$previous getName]"
}

# Remove the buffers that only fed the old chains
foreach name [lsort -unique $dropped] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    order_remove_unused $inst
  }
}
puts "Scan order: $count flops on [dict size $groups] clock nets, $crossings changes of clock net along the chains"
