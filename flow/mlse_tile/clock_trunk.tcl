# Tile clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bands 4
set trunk_rule CLOCK_TRUNK

# Find the trunk column under the clock pin
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_bottom [$core yMin]
set core_top [$core yMax]
set band_height [expr {double($core_top - $core_bottom) / $bands}]
puts [format "Clock trunk: column at %.3f um, %d bands of %.1f um" \
  [expr {double($trunk_x) / $dbu}] $bands [expr {$band_height / $dbu}]]

# Place a cell centred on a point, snapped to the sites and rows
proc place_centred {inst x y status} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set row_height [$master getHeight]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row [expr {int(round(double($y - [$core yMin]) / $row_height - 0.5))}]
  set row [expr {max(0, min($row, [llength [$block getRows]] - 1))}]
  set left [expr {$x - [$master getWidth] / 2}]
  set left [expr {[$core xMin] + $site_width * int(round(double($left - [$core xMin]) / $site_width))}]
  set row_object [lindex [$block getRows] $row]
  $inst setOrient [$row_object getOrient]
  $inst setLocation $left [lindex [$row_object getOrigin] 1]
  $inst setPlacementStatus $status
}

# Make a trunk buffer between two nets
proc trunk_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_centred $inst $x $y FIRM
  return $inst
}

# Make a clock net
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Band of a point, counted from the bottom
proc band_of {y bottom band_height bands} {
  set band [expr {int(($y - $bottom) / $band_height)}]
  return [expr {max(0, min($band, $bands - 1))}]
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the clock pin's loads into gates and plain flops
set gates {}
set flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[string match SDF* $master]} {
    lappend flops $iterm
  } else {
    error "TRUNK: clk drives [$inst getName] ($master), which is neither a clock gate nor a scan flop"
  }
}
puts "Clock trunk: clk drives [llength $gates] clock gates and [llength $flops] flops"

# Build the trunk
# The root below the pin drives the middle of the core, which drives one tap
# at the centre of each band along the same M5 column. M5's low resistance
# keeps the inner and outer taps within a few ps of each other. The trunk's
# six buffers are SLVT, which takes about 14 ps off the insertion delay and
# leaves it in the middle of its window at SS; in LVT the latest flops came
# 3 ps past 230 ps.
set height [expr {$core_top - $core_bottom}]
set root_net [clock_net clk_trunk_root]
set spine_net [clock_net clk_trunk_spine]
set trunk_nets [list $root_net $spine_net]
set trunk_cells {}
lappend trunk_cells [trunk_buffer clk_trunk_root_buffer BUFx16f_ASAP7_75t_SL $clock_net $root_net \
  $trunk_x [expr {$core_top - $dbu / 2}]]
lappend trunk_cells [trunk_buffer clk_trunk_spine_buffer BUFx16f_ASAP7_75t_SL $root_net $spine_net \
  $trunk_x [expr {$core_bottom + $height / 2}]]
set tap_nets {}
for {set k 0} {$k < $bands} {incr k} {
  set tap_net [clock_net clk_tap_$k]
  lappend tap_nets $tap_net
  lappend trunk_cells [trunk_buffer clk_tap_${k}_buffer BUFx12f_ASAP7_75t_SL $spine_net $tap_net \
    $trunk_x [expr {$core_bottom + $band_height * ($k + 0.5)}]]
}

# Hang each plain flop on its band's tap
foreach iterm $flops {
  lassign [centre [$iterm getInst]] x y
  $iterm disconnect
  $iterm connect [lindex $tap_nets [band_of $y $core_bottom $band_height $bands]]
}

# Copy each stage gate into the bands that its flops occupy
# Bands with fewer than min_loads flops of a gate join the nearest band that
# has more, so that no copy drives a handful of flops across the tile.
set min_loads 8
set gated_nets {}
set copies 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gclk getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      dict lappend groups [band_of $y $core_bottom $band_height $bands] $iterm
    }
  }
  foreach band [lsort -integer [dict keys $groups]] {
    if {[dict size $groups] < 2 || [llength [dict get $groups $band]] >= $min_loads} {
      continue
    }
    set nearest -1
    foreach other [dict keys $groups] {
      if {$other != $band && ($nearest < 0 || abs($other - $band) < abs($nearest - $band))} {
        set nearest $other
      }
    }
    dict lappend groups $nearest {*}[dict get $groups $band]
    dict unset groups $band
  }

  # Keep the gate for its largest band and copy it for the others
  set largest -1
  dict for {band loads} $groups {
    if {$largest < 0 || [llength $loads] > [llength [dict get $groups $largest]]} {
      set largest $band
    }
  }
  dict for {band loads} $groups {
    if {$band == $largest} {
      set inst $gate
      set net $gclk
      [$inst findITerm CLK] disconnect
    } else {
      set name "[$gate getName]_band$band"
      set inst [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [clock_net ${name}_clock]
      [$inst findITerm GCLK] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    [$inst findITerm CLK] connect [lindex $tap_nets $band]
    lappend gated_nets $net

    # Place the gate at the middle of its flops
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    place_centred $inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] PLACED
  }
}
puts "Clock trunk: [llength $gated_nets] gated nets from [llength $gates] gates, $copies copies"

# Report the bands
for {set k 0} {$k < $bands} {incr k} {
  set gate_count 0
  set flop_count 0
  foreach iterm [[lindex $tap_nets $k] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gate_count
    } else {
      incr flop_count
    }
  }
  puts "Clock trunk: band $k taps $gate_count gates and $flop_count flops"
}

# Space the trunk wide and keep the repairs off it
# The rule doubles only the spacing, because the router keeps M4 to M6 at
# their least width under a wider rule. The trunk cells are FIRM, so that
# legalization leaves the column.
create_ndr -name $trunk_rule -spacing {M4:M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# Build the gated trees, then hand the taps to the flow's tree step
# Built in this order, each tap's tree sees the delay behind its gates and
# balances gated against plain flops. Trees built in one call are balanced
# only within each listed net.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lmap net $gated_nets { $net getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $tap_nets { $net getName }]]]

# Put the new cells on the supplies
global_connect
