# Tile tree against the top's tree

# Join the tile tree's root to the clock port, then add delay buffers ahead of
# whichever tree is early until the middle of the tiles' register arrivals meets
# the middle of the top's flops. A tile's registers arrive at its clock pin's latency
# plus the insertion that its model gives between min_clock_tree_path and
# max_clock_tree_path, which depends on the slew at the pin.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::delay_master [$db findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set ::clock_net [[$block findBTerm $::env(TOP_CLOCK_PIN)] getNet]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root [$block findInst clk_tile_tree_root]
if {$root eq "NULL"} {
  error "CLOCK: no tile clock tree"
}

# Read the tile's clock tree insertion against the pin slew, rising edge
proc insertion_tables {text} {
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "CLOCK: no clk pin in the tile's model"
  }
  set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $pin_text]
    if {$at < 0 || ![regexp {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} [string range $pin_text $at end] -> template values]} {
      error "CLOCK: no ${kind}_clock_tree_path on the tile's clk"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "CLOCK: no template $template in the tile's model"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc interpolate {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set handle [open $::env(TOP_TILE_VIEWS)/mlse_tile_ss_func.lib]
set ::tile_insertion [insertion_tables [read $handle]]
close $handle

# Rising clock arrival at a pin at the slow corner, midway between early and late
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "CLOCK: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Collect the top's flop clock pins and the tiles' clock pins
set ::flop_pins {}
set ::tile_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    lappend ::tile_pins $pin
  } elseif {![string match ICG* [$master getName]]} {
    lappend ::flop_pins $pin
  }
}

# Greatest rising slew at a pin at the slow corner
proc rise_slew {pin} {
  with_output_to_variable text [list report_slews -scenes slow -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
    error "CLOCK: no rising slew at [get_full_name $pin]"
  }
  return $greatest
}

# Middle of the top's flop arrivals and of the tiles' register arrivals
proc spans {} {
  set top_times [lmap pin $::flop_pins {arrival $pin}]
  set early {}
  set late {}
  foreach pin $::tile_pins {
    set latency [arrival $pin]
    set slew [rise_slew $pin]
    lappend early [expr {$latency + [interpolate [dict get $::tile_insertion min] $slew]}]
    lappend late [expr {$latency + [interpolate [dict get $::tile_insertion max] $slew]}]
  }
  return [list [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Put a delay buffer between the clock port and some loads
set ::delay_count 0
proc delay_ahead {iterms} {
  set block [ord::get_db_block]
  set name "clk_match_delay_[incr ::delay_count]"
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $::delay_master $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $::clock_net
  [$inst findITerm Y] connect $net
  set port_box [[lindex [[$block findBTerm $::env(TOP_CLOCK_PIN)] getBPins] 0] getBBox]
  $inst setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - 4 * $::row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Undo a delay buffer
proc remove_delay {inst} {
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr ::delay_count -1
  foreach iterm $loads {
    $iterm connect $::clock_net
  }
}

# Join the tile tree, and note the top tree's first cells
set top_heads {}
foreach iterm [$::clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_heads $iterm
  }
}
[$root findITerm A] connect $::clock_net
set tile_head [$root findITerm A]

# Delay the early tree a buffer at a time, until the gap turns, and keep the nearer of the last two
set last_gap ""
set last_delay ""
set early_tree ""
for {set round 0} {$round < $::env(TOP_CLOCK_MATCH_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  lassign [spans] top_first top_last tile_first tile_last
  set gap [expr {($top_first + $top_last) / 2 - ($tile_first + $tile_last) / 2}]
  puts [format "Clock match %d: top flops %.1f to %.1f ps, tile registers %.1f to %.1f ps, top later by %.1f ps" \
    $round $top_first $top_last $tile_first $tile_last $gap]
  if {$early_tree eq ""} {
    set early_tree [expr {$gap > 0 ? "tiles" : "top"}]
  }
  if {$last_gap ne "" && $gap * $last_gap <= 0} {
    if {abs($gap) > abs($last_gap)} {
      remove_delay $last_delay
      puts "Clock match: took the last delay buffer out again"
    }
    break
  }
  if {abs($gap) <= $::env(TOP_CLOCK_MATCH_TOLERANCE)} {
    break
  }
  if {$early_tree eq "tiles"} {
    set last_delay [delay_ahead [list $tile_head]]
    set tile_head [$last_delay findITerm A]
  } else {
    set last_delay [delay_ahead $top_heads]
    set top_heads [list [$last_delay findITerm A]]
  }
  set last_gap $gap
}
estimate_parasitics -placement
lassign [spans] top_first top_last tile_first tile_last
set first [expr {min($top_first, $tile_first)}]
set last [expr {max($top_last, $tile_last)}]
puts [format "Clock match: %d delay buffers, every register from %.1f to %.1f ps, %.1f ps apart" \
  $::delay_count $first $last [expr {$last - $first}]]

global_connect
