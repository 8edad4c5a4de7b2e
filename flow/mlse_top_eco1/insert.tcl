# Functional ECO 1: new cones into the routed top

foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(TOP_TILE_VIEWS)/mlse_tile_ss_func.lib
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Name of an object in the database, whose names escape the bus brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Note the start cells and their placement
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_status] cells in the routed top"

# Free the sites that fillers hold, and list the start cells for the repair
remove_fillers
set names_file [open $::env(ECO_START_NAMES) w]
foreach inst [$block getInsts] {
  puts $names_file [$inst getName]
}
close $names_file
global_route -start_incremental

# Read the edit list
set edits {}
set list_file [open $::env(ECO_CONES)]
foreach line [split [read $list_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend edits [split $line \t]
}
close $list_file

# Make the new cells and nets
# New registers take the scan flop of their size; a cone gate takes the
# master that synthesis chose. Cone nets get the names of the edit list.
set new_insts {}
set cone_register {}
set touched_nets {}
foreach edit $edits {
  set kind [lindex $edit 0]
  if {$kind eq "register"} {
    lassign $edit kind name state master
    set name [db_name $name]
    if {$state eq "new"} {
      if {![regsub {^DFFHQN(x[0-9])_ASAP7_75t_.*$} $master {SDFH\1_ASAP7_75t_R} scan_name]} {
        error "eco: no scan twin for $master"
      }
      set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
      lappend new_insts $inst
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name is not in the routed top"
      }
    }
  } elseif {$kind eq "gate"} {
    lassign $edit kind name master origin register
    set register [db_name $register]
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "eco: no master $master"
    }
    lappend new_insts [odb::dbInst_create $block $master_object $name]
    dict set cone_register $name $register
  }
}

proc cone_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Output net of a register, made for a new one
proc register_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_qn"]
    $iterm connect $net
  }
  return $net
}

# Tap a signal where an existing register reads it through repeaters
# The routed top delays the tile outputs into their output registers with hold
# buffers; a cone that reads the same signal takes it at the nearest of those
# registers, so that the new path keeps that delay.
proc tap_net {net near} {
  set best $net
  set best_distance -1
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set here [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$here getName]]} {
      continue
    }
    dict set seen [$here getName] 1
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend stack $out
        }
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D" && $near ne ""} {
        set length [distance [centre $inst] $near]
        if {$best_distance < 0 || $length < $best_distance} {
          set best $here
          set best_distance $length
        }
      }
    }
  }
  return $best
}

proc signal_net {fields near} {
  set block [ord::get_db_block]
  set kind [lindex $fields 0]
  switch $kind {
    net {
      return [cone_net [lindex $fields 1]]
    }
    register {
      return [register_net [db_name [lindex $fields 1]]]
    }
    block {
      set inst [$block findInst [db_name [lindex $fields 1]]]
      set net [[$inst findITerm [lindex $fields 2]] getNet]
      return [tap_net $net $near]
    }
    port {
      return [[$block findBTerm [lindex $fields 1]] getNet]
    }
  }
  error "eco: unknown signal $fields"
}

# Wire the cones, the registers' D pins last
# A changed register keeps its place, so its cone's taps are judged from it,
# and its old D net is still there to be found as a tap.
set gate_edits {}
set register_edits {}
foreach edit $edits {
  set kind [lindex $edit 0]
  if {$kind ne "input" && $kind ne "output"} {
    continue
  }
  if {[dict exists $cone_register [lindex $edit 1]]} {
    lappend gate_edits $edit
  } else {
    lappend register_edits $edit
  }
}
set rewired 0
foreach edit [concat $gate_edits $register_edits] {
  set owner [$block findInst [db_name [lindex $edit 1]]]
  set iterm [$owner findITerm [lindex $edit 2]]
  set near ""
  if {[dict exists $cone_register [$owner getName]]} {
    set register [$block findInst [dict get $cone_register [$owner getName]]]
    if {[$register getPlacementStatus] ne "NONE"} {
      set near [centre $register]
    }
  } elseif {[$owner getPlacementStatus] ne "NONE"} {
    set near [centre $owner]
  }
  set net [signal_net [lrange $edit 3 end] $near]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
    incr rewired
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}
puts "eco: [llength $new_insts] new cells, $rewired existing pins rewired"

# Place the new cells near what they connect to
# Each new cell goes to the mean place of the pins on its nets, taken again
# ten times so that chains of new cells settle between their ends. A net of
# more than eight pins pulls only its driver, to the middle of its loads,
# because repair will buffer it. Clock and scan nets are joined later and do
# not count.
set positions {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  dict set positions [$inst getName] $middle
}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getITerms]] > 8 && ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $positions [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
set second_status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] .. mlse_top padding.tcl]
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
set far 0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set shift [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  set moved [expr {max($moved, $shift)}]
  if {$shift > 10 * $dbu} {
    incr far
    puts [format "eco: %s (%s) placed at (%.1f, %.1f) um, %.1f um from (%.1f, %.1f)" [$inst getName] \
      [[$inst getMaster] getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
      [expr {$shift / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "eco: $far new cells placed over 10 um from their mean place"
puts [format "eco: new cells legalized, at most %.1f um from their mean place" [expr {$moved / double($dbu)}]]

# Clock the new registers from a copy of the nearest ungated leaf buffer
# A clock net is ungated when the path back to the clock port passes only
# buffers and inverters (review finding E1: no clock gate may hold a new
# register in reset or between valid blocks). Hung on that leaf itself, the
# seventeen new flops beside the valid pipeline slowed its buffer by 20 ps and
# cost the internal reset's launch into the tiles 34 ps of setup, so each
# group of new flops gets a copy of its leaf's buffer, fed from the same
# branch and placed among them.
proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set ungated_nets {}
set ungated_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $ungated_nets [$net getName]]} {
    dict set ungated_nets [$net getName] [ungated $net]
  }
  if {[dict get $ungated_nets [$net getName]]} {
    lappend ungated_registers $inst
  }
}
puts "eco: [llength $ungated_registers] registers on ungated clock nets"

proc nearest {inst candidates} {
  set here [centre $inst]
  set best ""
  set best_distance -1
  foreach candidate $candidates {
    set length [distance $here [centre $candidate]]
    if {$best_distance < 0 || $length < $best_distance} {
      set best $candidate
      set best_distance $length
    }
  }
  return $best
}

set new_registers {}
foreach inst $new_insts {
  if {[is_register $inst]} {
    lappend new_registers $inst
  }
}

# Group the new flops by the leaf net of their nearest ungated neighbour
set groups {}
foreach inst $new_registers {
  set neighbour [nearest $inst $ungated_registers]
  dict lappend groups [[[$neighbour findITerm CLK] getNet] getName] $inst
}

# Copy each leaf's buffer into the middle of its group and legalize the copies
set copies {}
foreach leaf_name [dict keys $groups] {
  set leaf [$block findNet $leaf_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set branch [[$driver findITerm A] getNet]
  set members [dict get $groups $leaf_name]
  set copy [odb::dbInst_create $block [$driver getMaster] "eco1_clock_[llength $copies]"]
  set net [odb::dbNet_create $block "eco1_clock_net_[llength $copies]"]
  $net setSigType CLOCK
  [$copy findITerm A] connect $branch
  [$copy findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    [$inst findITerm CLK] connect $net
  }
  $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
  lappend new_insts $copy
  dict set touched_nets [$branch getName] 1
  dict set touched_nets [$net getName] 1
  puts [format "eco: %d new flops on %s, a copy of %s (%s) on %s, which drives %s" [llength $members] \
    [$net getName] [$driver getName] [[$driver getMaster] getName] [$branch getName] $leaf_name]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $copies $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
    dict set second_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $second_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $second_status [$inst getName]]
  }
}

# Stitch each new register into a chain ahead of the nearest top scan flop
# The new register takes over that flop's scan input, and its own output
# becomes that flop's scan input, so the chain grows by one and its output
# polarity flips.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
}
foreach inst $new_registers {
  set next [nearest $inst $scan_flops]
  set next_si [$next findITerm SI]
  set scan_net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $scan_net
  set output_net [register_net [$inst getName]]
  $next_si connect $output_net
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  foreach net [list $scan_net $output_net [[$next findITerm SE] getNet]] {
    dict set touched_nets [$net getName] 1
  }
  puts "eco: [$inst getName] stitched ahead of [$next getName]"
}

# Put the new cells on the supplies
global_connect

# Reroute what changed
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched_nets] nets touched, wires of $destroyed removed"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

write_db $::env(ECO_OUT_DB)
puts "eco: wrote $::env(ECO_OUT_DB)"
