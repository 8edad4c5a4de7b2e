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
set corner [setting CLOCK_CORNERS ss]
set judged_corner [setting CLOCK_JUDGED_CORNER ss]
lassign [setting CLOCK_WINDOW "170 230"] window_low window_high
set skew_limit [setting CLOCK_SKEW 80]
set parasitics [setting CLOCK_PARASITICS extract]
set report_file [setting CLOCK_REPORT /dev/stdout]
set libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
set failures {}

# Load one corner's cells
# Time each corner in a session of its own, as the view writer does, because
# several corners in one session gave the tile's views the slow corner's delays.
if {[llength $corner] != 1} {
  puts "CLOCK: FAIL, CLOCK_CORNERS names [llength $corner] corners; run one session for each"
  exit 1
}
if {![dict exists $libraries $corner]} {
  puts "CLOCK: FAIL, no libraries for corner $corner"
  exit 1
}
set judged [expr {$corner eq $judged_corner}]
if {$judged} {
  puts "CLOCK: corner $corner, window $window_low to $window_high ps, skew $skew_limit ps"
} else {
  puts "CLOCK: corner $corner, reported only, since the targets stand at $judged_corner"
}
define_corners $corner
foreach lib [setting [dict get $libraries $corner] ""] {
  read_liberty -corner $corner $lib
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

# Check the spares, which stay out of the clock's sinks
# Every input of a spare must sit on its cluster's tie net, which the
# cluster's tie-low cell drives.
set spare_cells 0
set spare_flops 0
set spare_clusters [dict create]
set spare_misses {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_cells
  if {![regexp {^spare_c(\d+)_} $name -> cluster]} {
    lappend spare_misses "$name names no cluster"
    continue
  }
  dict set spare_clusters $cluster 1
  if {[[$inst getMaster] isSequential]} {
    incr spare_flops
  }
  set tie spare_c${cluster}_tielo
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$net_name ne $tie} {
      lappend spare_misses "$name/[$mterm getName] on $net_name, not $tie"
    }
  }
}
foreach cluster [lsort [dict keys $spare_clusters]] {
  set tie spare_c${cluster}_tielo
  set driver [[ord::get_db_block] findInst spare_c${cluster}_tielo_1]
  set net_name "no such cell"
  if {$driver ne "NULL"} {
    set net [[$driver findITerm L] getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  }
  if {$net_name ne $tie} {
    lappend spare_misses "spare_c${cluster}_tielo_1/L on $net_name, not $tie"
  }
}
set spare_pins [expr {[llength $spare_misses] == 1 ? "1 pin" : "[llength $spare_misses] pins"}]
if {$spare_cells == 0} {
  set spare_line "none found"
} elseif {[llength $spare_misses] == 0} {
  set spare_line "[dict size $spare_clusters] clusters, $spare_cells cells, $spare_flops flops on no chain\
    and no clock, every input on its cluster's tie net"
} else {
  set spare_line "[dict size $spare_clusters] clusters, $spare_cells cells, $spare_flops flops, $spare_pins off\
    the cluster's tie net: [join [lrange $spare_misses 0 2] {; }]"
}
puts "CLOCK: spares: $spare_line"
if {[llength $spare_misses]} {
  lappend failures "spares: $spare_pins off the cluster's tie net, such as [lindex $spare_misses 0]"
}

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

# Register clock pins, without the clock gates and the spares
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend pins $pin
  }
}
puts "CLOCK: [llength $pins] register clock pins"
if {[llength $pins] == 0} {
  lappend failures "no register clock pins"
}

# Port registers, one stage from a data port
# The clock, scan enable and the tied position code are left out, as they
# carry no port budget.
set clock_pin_of [dict create]
foreach pin $pins {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|scan_en|tile_pos.*)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_register_names [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[string first / [get_full_name $pin]] >= 0} {
    dict set port_register_names [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_pins {}
foreach name [dict keys $port_register_names] {
  if {[dict exists $clock_pin_of $name]} {
    lappend port_pins [dict get $clock_pin_of $name]
  }
}
puts "CLOCK: [llength $port_pins] port registers"
if {[llength $port_pins] == 0} {
  puts "CLOCK: FAIL, no port registers"
  exit 1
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

# Measure the corner
set out [open $report_file w]
puts $out "Clock insertion and skew: $layout"
puts $out "Parasitics: $parasitics"
puts $out "Spares: $spare_line"
if {$judged} {
  puts $out [format "Window %s to %s ps, skew at most %s ps, %d register clock pins" \
    $window_low $window_high $skew_limit [llength $pins]]
} else {
  puts $out [format "Reported only: the targets stand at %s. %d register clock pins" $judged_corner [llength $pins]]
}
puts $out ""
puts $out [format "%-6s  %8s  %8s  %8s  %8s  %12s  %s" Corner "Min" "Mean" "Max" "Skew" "Derated span" Result]
set branches {}
set values {}
set earliest {}
set latest {}
foreach pin $pins {
  lassign [latency $pin $corner] middle early late
  lappend values $middle
  lappend earliest $early
  lappend latest $late
  if {[info exists ::env(CLOCK_BRANCHES)]} {
    dict lappend branches [branch_head $pin] $middle
  }
}
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {$high - $low}]
set span [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
set result reported
if {$judged} {
  set result PASS
  if {$low < $window_low || $high > $window_high} {
    set result FAIL
    lappend failures [format "%s insertion %.1f to %.1f ps, outside %s to %s" $corner $low $high $window_low $window_high]
  }
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures [format "%s skew %.1f ps, over %s" $corner $skew $skew_limit]
  }
}
puts $out [format "%-6s  %8.1f  %8.1f  %8.1f  %8.1f  %12.1f  %s" $corner $low $mean $high $skew $span $result]
puts [format "CLOCK: %s insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, %s" \
  $corner $low $mean $high $skew $result]

# Port registers and the reference of the port budgets
# The constraints count every port budget from the register that
# at_mean_arrival picks, the one nearest the mean arrival of all registers.
set port_values [lmap pin $port_pins {lindex [latency $pin $corner] 0}]
set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
set reference_words [at_mean_arrival clk]
set reference [lindex $reference_words end]
if {[llength $reference_words] != 4} {
  lappend failures "at_mean_arrival gave no reference register"
  set reference_text "none"
} else {
  lassign [latency $reference $corner] reference_middle reference_early reference_late
  set reference_text [format "%s, %.1f ps (early %.1f, late %.1f)" [get_full_name $reference] \
    $reference_middle $reference_early $reference_late]
}
puts $out ""
puts $out [format "Port registers: %d, mean arrival %.1f ps, %.1f to %.1f ps" [llength $port_pins] $port_mean \
  [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
puts $out "Reference of the port budgets: $reference_text"
puts [format "CLOCK: %s port registers mean %.1f ps; reference %s" $corner $port_mean $reference_text]

# List the branches
if {[dict size $branches]} {
  puts $out "\nBranches at $corner, by the gate or tap that heads them"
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
if {!$judged} {
  puts $out "REPORTED"
  close $out
  puts "CLOCK: $corner reported"
  exit 0
}
puts $out "PASS"
close $out
puts "CLOCK: PASS"
exit 0
