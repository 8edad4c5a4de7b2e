# Placed design rules

set failures 0
set corner_libs $::env(WC_NLDM_LIB_FILES)
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check: [file tail $::env(CHECK_DB)] of [$block getName]"

# Read the constraints as the flow does
set ::TIMING_MODE func
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)

# Count endpoints that no clock or delay reaches
set report [file rootname $::env(CHECK_DB)].setup.rpt
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock > $report
set handle [open $report]
set setup_lines [string trim [read $handle]]
close $handle
puts "check: constraints gaps report $report"
if {$setup_lines ne ""} {
  puts $setup_lines
  incr failures
} else {
  puts "check: no unconstrained endpoint, port or clock pin"
}

# Find supply pins left off the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "check: $open_supplies supply pins off the grid"
if {$open_supplies > 0} {
  incr failures
}

# Hold every macro inside the core, placed and on the grid
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {!($placed && $inside && $on_grid)} {
    incr bad_macros
    puts "  macro [$inst getName] placed $placed inside $inside on grid $on_grid"
  }
}
puts "check: $bad_macros illegal macros"
if {$bad_macros > 0} {
  incr failures
}

if {$failures > 0} {
  puts "check: FAIL ($failures rules)"
  exit 1
}
puts "check: PASS"
