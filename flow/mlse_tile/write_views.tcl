# Tile views for one corner

# Load one corner alone
# With several corners loaded, every view would take the slow corner's
# clock-to-output.
set corner $::env(TILE_CORNER)
set libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(TILE_DB)
set stage [string index [file tail $::env(TILE_DB)] 0]

# Name the views of one position, if one is given
set position ""
if {[info exists ::env(TILE_POSITION)]} {
  set position $::env(TILE_POSITION)
}

# Read the mode's constraints without driving cells
# A driving cell on the clock port would be counted into every arc.
set mode func
if {[info exists ::env(TILE_MODE)]} {
  set mode $::env(TILE_MODE)
}
if {$mode ni {func shift}} {
  error "TILE_MODE must be func or shift, not $mode"
}
set ::TIMING_MODE $mode
set suffix [expr {$mode eq "func" ? "" : "_$mode"}][expr {$position eq "" ? "" : "_$position"}]
set ::TIMING_VIEW 1
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TILE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extract a routed stage, estimate an earlier one
# The router's timer takes an extraction only through a SPEF file.
source $::env(LAYER_PARASITICS_FILE)
if {$stage >= 5} {
  set spef $::env(REPORTS_DIR)/views_$corner$suffix.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  # Delete a position's extraction once read, because the 48 copies would take
  # about 1.5 GB.
  if {$position ne ""} {
    file delete $spef
  }
} else {
  estimate_parasitics -placement
}

# Keep the tree's own latency, without any source latency
set_clock_latency -source 0 [all_clocks]

# Tie the position code for a position's model
# The top ties tile_pos, so the arcs from tile_pos that this removes are never
# timed there.
if {$position ne ""} {
  if {![string is integer -strict $position] || $position < 0 || $position > 15} {
    error "TILE_POSITION must be 0 to 15, not $position"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    set port [get_ports "tile_pos\\\[$bit\\\]"]
    if {[llength $port] != 1} {
      error "no port tile_pos\[$bit\]"
    }
    set_case_analysis [expr {($position >> $bit) & 1}] $port
  }
}

# Hold the inputs that the top holds at this position
# The top's row-end ties and root cut reach some tile inputs as constants,
# listed by the top's case analysis. Flat timing then takes the kit's
# state-dependent arcs for those side inputs, so a position's model holds them
# too, or it would keep the slowest state of every such gate.
if {$position ne "" && [info exists ::env(TILE_CONSTANTS)]} {
  set held 0
  set prefix "g_tile\[$position\].u_tile/"
  set source [open $::env(TILE_CONSTANTS) r]
  while {[gets $source line] >= 0} {
    if {![regexp {^set_case_analysis ([01]) \[get_pins \{(.*)\}\]$} $line -> value names]} {
      continue
    }
    set ports {}
    foreach name $names {
      if {[string first $prefix $name] == 0} {
        lappend ports [string range $name [string length $prefix] end]
      }
    }
    if {[llength $ports] == 0} {
      continue
    }
    set found [get_ports $ports]
    if {[llength $found] != [llength $ports]} {
      error "TILE_CONSTANTS: [llength $ports] ports named at position $position, [llength $found] found"
    }
    set_case_analysis $value $found
    incr held [llength $found]
  }
  close $source
  puts "Held $held inputs that the top holds at position $position"
}

# Write the views
set model $::env(TILE_VIEWS)/mlse_tile_$corner$suffix.lib
write_timing_model -library_name mlse_tile_$corner $model
puts "Wrote $model"
if {$corner eq "ss" && $position eq ""} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/mlse_tile.lef
  puts "Wrote $::env(TILE_VIEWS)/mlse_tile.lef"
}

# Raise the model's check arcs to the direct timing of this session
# The model writer does not take every arc of the kit's full adder from CON to
# SN, so some setup and hold arcs of the lanes came out up to 10 ps below the
# same checks timed directly, and flat timing found the model optimistic; its
# data-slew term also comes out low, by up to 4 ps on scan_en. model_arcs.tcl
# times each data input's checks on the model's slew grid, and
# scripts/model_arcs.py raises the model to that timing, and stops on any gap
# that those two causes do not account for.
set model_arcs_model $model
set model_arcs_table $::env(REPORTS_DIR)/model_arcs_$corner$suffix.tsv
source [file join $::env(FLOW_COMMON) .. mlse_tile model_arcs.tcl]
set python python3
if {[info exists ::env(PYTHON)] && $::env(PYTHON) ne ""} {
  set python $::env(PYTHON)
}
exec $python [file normalize [file join $::env(FLOW_COMMON) .. .. scripts model_arcs.py]] \
  --model $model --table $model_arcs_table >@ stdout 2>@ stderr
