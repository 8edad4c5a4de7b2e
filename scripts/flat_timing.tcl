# Tile boundary timing, model against flat

set step $::env(FLAT_STEP)

# Write a level's netlist and parasitics
# A routed level is extracted. A placed one gets placement estimates, which
# both views then read from the same file.
if {$step eq "prepare"} {
  read_db $::env(FLAT_DB)
  write_verilog $::env(FLAT_NETLIST)
  puts "Wrote $::env(FLAT_NETLIST)"
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
    write_spef $::env(FLAT_SPEF)
    puts "Parasitics: extracted into $::env(FLAT_SPEF)"
  } else {
    foreach lib $::env(FLAT_LIBS) {
      read_liberty $lib
    }
    source $::env(FLAT_RC_SCRIPT)
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "Parasitics: placement estimates into $::env(FLAT_SPEF)"
  }
  exit
}

# Load one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Build the view
# The model view is the top's database with the tile's Liberty model. The
# flat view links the top's netlist with the tile's, and reads the tile's
# parasitics once for each copy.
if {$step eq "model"} {
  read_liberty $::env(FLAT_TILE_LIB)
  read_db $::env(FLAT_TOP_DB)
} else {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design mlse_top
}

# Read the top's constraints in the mode asked for
# Behind a built tree the port budgets count from the registers' mean clock
# arrival, which the flat view takes over the tiles' registers too, so paths
# from and to the top's ports can differ between the views by that shift.
set ::TIMING_MODE $::env(FLAT_MODE)
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)

# Count the flat view's port budgets from the model view's reference register
# The budgets count from the mean clock arrival at the top's registers. In the
# flat view the tiles' registers would join that mean and move the reference
# by some 40 ps, so every path from or to a top port would differ between the
# views by that shift alone. The flat view takes the register that the model
# view chose, replacing the sign-off procedure's choice once the constraints source it.
if {$step eq "flat" && $::env(FLAT_CLOCK_TREE)} {
  set handle [open $::env(FLAT_REFERENCE) r]
  set ::flat_reference [string trim [read $handle]]
  close $handle
  proc flat_reference_pin {command code result operation} {
    if {[string match "*sdc.tcl*" $command]} {
      proc ::at_mean_arrival {clock} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $::flat_reference]]
        if {[llength $pin] != 1} {
          error "flat view: no reference register pin $::flat_reference"
        }
        return [list -clock $clock -reference_pin $pin]
      }
    }
  }
  trace add execution source leave flat_reference_pin
}

# Read the parasitics ahead of the constraints
# The constraints choose the register that the port budgets count from when
# they are read. Without parasitics they would choose it from unloaded clock
# wires (on the ECO's top a register 19 ps later than the mean), while the
# reference written below for the flat view is chosen with them.
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == mlse_tile" *]
if {$step eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The constraints keep their budgets' reference in outside
set constrained_reference ""
if {[info exists ::outside] && [lsearch -exact $::outside -reference_pin] >= 0} {
  set constrained_reference [get_full_name [lindex $::outside [lsearch -exact $::outside -reference_pin]+1]]
}
puts "Tiles: [llength $tiles], mode $::env(FLAT_MODE), $step view"

# Write the worst path through each tile pin in the model view
# Each line holds the pin, setup or hold, the slack, the start and end points
# and the tile pins that the path crosses. The flat view is held to the same
# points, so that both slacks belong to one path.
if {$step eq "model"} {
  report_wns
  report_worst_slack -min
  if {$::env(FLAT_CLOCK_TREE)} {
    set outside [at_mean_arrival clk]
    set at [lsearch -exact $outside -reference_pin]
    if {$at < 0} {
      error "model view: the port budgets name no reference register"
    }
    # The register written for the flat view must be the one that the model view's constraints count from
    if {$constrained_reference eq ""} {
      error "model view: the constraints leave no port budget reference in outside"
    }
    if {$constrained_reference ne [get_full_name [lindex $outside $at+1]]} {
      error "model view: the constraints count port budgets from $constrained_reference, the flat view would count from [get_full_name [lindex $outside $at+1]]"
    }
    set handle [open $::env(FLAT_REFERENCE) w]
    puts $handle [get_full_name [lindex $outside $at+1]]
    close $handle
    puts "Port budgets count from [get_full_name [lindex $outside $at+1]]"
  }
  set slews [lmap pin [get_pins -of_objects $tiles -filter "name == clk"] {get_property $pin slew_max}]
  puts [format "Tile clock pins: slew up to %.1f ps" [tcl::mathfunc::max {*}$slews]]
  set boundary [dict create]
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      dict set boundary [get_full_name $pin] 1
    }
  }
  set table [open $::env(FLAT_TABLE) w]
  set count 0
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[get_property $pin name] eq "clk"} {
        continue
      }
      foreach delay {max min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          puts $table [list [get_full_name $pin] $delay INF]
          continue
        }
        set path [lindex $paths 0]
        set crossed {}
        foreach point [get_property $path points] {
          set name [get_full_name [get_property $point pin]]
          if {[dict exists $boundary $name] && $name ni $crossed} {
            lappend crossed $name
          }
        }
        puts $table [list [get_full_name $pin] $delay [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $crossed]
      }
      incr count
    }
  }
  close $table
  puts "Wrote the worst paths through $count tile pins to $::env(FLAT_TABLE)"
  exit
}

# Leaf pins behind a tile pin in the flat view
# An input stands for the loads on its net inside the tile, an output for the
# cell inside that drives it.
proc inside {name} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  set direction [expr {[get_property [get_pins $name] direction] eq "input" ? "input" : "output"}]
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# Registers of one tile copy in the flat view
proc registers {tile} {
  if {![info exists ::registers($tile)]} {
    set pattern "[string map {[ \\[ ] \\]} $tile]/*"
    set ::registers($tile) [get_cells -quiet -filter "is_sequential == true" $pattern]
  }
  return $::registers($tile)
}

# A start or end point of the model in the flat view
# A tile pin stands for the tile's registers, a register's pin for the
# register, and a port for itself.
proc point {name} {
  set tile [lindex [split $name /] 0]
  if {[llength [get_cells -quiet -filter "ref_name == mlse_tile" [string map {[ \\[ ] \\]} $tile]]]} {
    return [registers $tile]
  }
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] == 0} {
    return [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set cell [get_cells -of_objects $found]
  if {[get_property $cell is_sequential]} {
    return $cell
  }
  return $found
}

# Time each model path in the flat view
report_wns
report_worst_slack -min
set model [open $::env(FLAT_MODEL_TABLE) r]
set table [open $::env(FLAT_TABLE) w]
set done [dict create]
set count 0
while {[gets $model line] >= 0} {
  lassign $line pin delay slack start end crossed
  if {$slack eq "INF"} {
    continue
  }
  set key [list $delay $start $end $crossed]
  if {[dict exists $done $key]} {
    continue
  }
  dict set done $key 1

  # Pin the flat path to the model path's points, or note the point it lacks
  set flat INF
  set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach {option pins} [list -from [point $start] -to [point $end]] {
    if {[llength $pins] == 0} {
      set flat "MISSING"
    }
    lappend arguments $option $pins
  }
  foreach name $crossed {
    set pins [inside $name]
    if {[llength $pins] == 0} {
      set flat "MISSING"
    }
    lappend arguments -through $pins
  }
  if {$flat ne "MISSING"} {
    set paths [find_timing_paths {*}$arguments]
    if {[llength $paths]} {
      set flat [get_property [lindex $paths 0] slack]
    }
  }
  puts $table [list $delay $start $end $crossed $flat]
  incr count
}
close $model
close $table
puts "Timed $count model paths flat into $::env(FLAT_TABLE)"

# Write each tile pin's own flat slack
# A pin that the model leaves without a path gets its worst flat path named
# too, because a path that only the flat view times is a path the model hides.
# An output takes the slack of the cell that drives it, which the layout's
# output buffer keeps to that pin alone.
set model [open $::env(FLAT_MODEL_TABLE) r]
set table [open $::env(FLAT_PIN_TABLE) w]
set count 0
while {[gets $model line] >= 0} {
  lassign $line pin delay slack
  set pins [inside $pin]
  set flat INF
  foreach leaf $pins {
    set value [get_property $leaf slack_$delay]
    if {$value ne "INF" && ($flat eq "INF" || $value < $flat)} {
      set flat $value
    }
  }
  set row [list $pin $delay $flat]
  if {$slack eq "INF" && $flat ne "INF"} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend row [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
  }
  puts $table $row
  incr count
}
close $model
close $table
puts "Wrote the flat slack of $count tile pins to $::env(FLAT_PIN_TABLE)"
