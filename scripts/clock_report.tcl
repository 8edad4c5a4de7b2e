# Tile clock insertion and skew

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "CLOCK: FAIL, $name is not set"
    exit 1
  }
  return $default
}
set corners [setting CLOCK_CORNERS "ss tt ff"]
lassign [setting CLOCK_WINDOW "170 230"] window_low window_high
set skew_limit [setting CLOCK_SKEW 80]
set parasitics [setting CLOCK_PARASITICS extract]
set report_file [setting CLOCK_REPORT /dev/stdout]
set libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
set failures {}

# Load every corner's cells
puts "CLOCK: corners $corners, window $window_low to $window_high ps, skew $skew_limit ps"
define_corners {*}$corners
foreach corner $corners {
  if {![dict exists $libraries $corner]} {
    puts "CLOCK: FAIL, no libraries for corner $corner"
    exit 1
  }
  foreach lib [setting [dict get $libraries $corner] ""] {
    read_liberty -corner $corner $lib
  }
}

# Load the layout
if {[info exists ::env(CLOCK_DEF)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [setting ADDITIONAL_LEFS " "]] {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
  set layout $::env(CLOCK_DEF)
} else {
  read_db [setting CLOCK_DB ""]
  set layout $::env(CLOCK_DB)
}
puts "CLOCK: layout $layout"

# Read the constraints with the tree built
set ::TIMING_MODE func
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC ""]
set_propagated_clock [all_clocks]

# Check that the clock is routed
set block [ord::get_db_block]
set unrouted 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "CLOCK: $clock_nets clock nets, $unrouted without wires"
if {$clock_nets == 0} {
  lappend failures "no clock nets in the layout"
}

# Extract the parasitics, or read them
# The extraction goes to the timer through a SPEF file, the only way that
# the router's timer takes it.
source $::env(LAYER_PARASITICS_FILE)
if {$parasitics eq "extract"} {
  if {$unrouted > 0} {
    puts "CLOCK: FAIL, $unrouted clock nets have no wires, so nothing can be extracted"
    exit 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $report_file].spef
  if {$report_file eq "/dev/stdout"} {
    set spef [file join [pwd] clock_report.spef]
  }
  write_spef $spef
  read_spef $spef
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
  lappend failures "placement estimates only, which are reported but never judged"
}

# Register clock pins, without the clock gates
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend pins $pin
  }
}
puts "CLOCK: [llength $pins] register clock pins"
if {[llength $pins] == 0} {
  lappend failures "no register clock pins"
}

# Rising clock latency at a pin, midway between early and late
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "CLOCK: no rising clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return [list [expr {($early + $late) / 2}] $early $late]
}

# Head of a register's branch, the nearest clock gate or trunk tap above it
proc branch_head {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clk_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set iterm $term
        break
      }
    }
  }
  return [$inst getName]
}

# Measure each corner
set out [open $report_file w]
puts $out "Clock insertion and skew: $layout"
puts $out "Parasitics: $parasitics"
puts $out [format "Window %s to %s ps, skew at most %s ps, %d register clock pins" \
  $window_low $window_high $skew_limit [llength $pins]]
puts $out ""
puts $out [format "%-6s  %8s  %8s  %8s  %8s  %12s  %s" Corner "Min" "Mean" "Max" "Skew" "Derated span" Result]
set branch_corner [lindex $corners 0]
set branches {}
foreach corner $corners {
  set values {}
  set earliest {}
  set latest {}
  foreach pin $pins {
    lassign [latency $pin $corner] middle early late
    lappend values $middle
    lappend earliest $early
    lappend latest $late
    if {$corner eq $branch_corner && [info exists ::env(CLOCK_BRANCHES)]} {
      dict lappend branches [branch_head $pin] $middle
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set span [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
  set result PASS
  if {$low < $window_low || $high > $window_high} {
    set result FAIL
    lappend failures [format "%s insertion %.1f to %.1f ps, outside %s to %s" $corner $low $high $window_low $window_high]
  }
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures [format "%s skew %.1f ps, over %s" $corner $skew $skew_limit]
  }
  puts $out [format "%-6s  %8.1f  %8.1f  %8.1f  %8.1f  %12.1f  %s" $corner $low $mean $high $skew $span $result]
  puts [format "CLOCK: %s insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, %s" \
    $corner $low $mean $high $skew $result]
}

# List the branches at the first corner
if {[dict size $branches]} {
  puts $out "\nBranches at $branch_corner, by the gate or tap that heads them"
  puts $out [format "%-60s  %5s  %8s  %8s" Head Flops Min Max]
  foreach {head values} [lsort -stride 2 -index 0 $branches] {
    puts $out [format "%-60s  %5d  %8.1f  %8.1f" $head [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Judge
puts $out ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "FAIL: $failure"
    puts "CLOCK: FAIL, $failure"
  }
  close $out
  exit 1
}
puts $out "PASS"
close $out
puts "CLOCK: PASS"
exit 0
