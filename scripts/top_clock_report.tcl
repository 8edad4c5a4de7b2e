# Top clock insertion and skew

# Every flop counts: the top's own flops at their clock pins, and each tile's
# registers at the tile's clock pin plus the insertion that the tile's model
# gives between its min_clock_tree_path and max_clock_tree_path at that pin's
# slew. Arrivals are taken midway between early and late, so the derates of
# the constraints cancel. Exit 1 on any miss, and on anything that cannot be
# measured.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc fail {message} {
  puts "TOP CLOCK: FAIL, $message"
  exit 1
}

set corner [setting CLOCK_CORNERS ss]
set judged_corner [setting CLOCK_JUDGED_CORNER ss]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 595]
set skew_limit [setting CLOCK_SKEW_LIMIT 100]
set report_file [setting CLOCK_REPORT /dev/stdout]
set tile_views [setting TOP_TILE_VIEWS]
set kit_libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]

# Take one corner a session
# Time each corner in a session of its own, as the view writer does, because
# several corners in one session gave the tile's views the slow corner's delays.
if {[llength $corner] != 1} {
  fail "CLOCK_CORNERS names [llength $corner] corners; run one session for each"
}
if {![dict exists $kit_libraries $corner]} {
  fail "no libraries for corner $corner"
}
set judged [expr {$corner eq $judged_corner}]
if {$judged} {
  puts "TOP CLOCK: corner $corner, insertion at most $insertion_limit ps, skew at most $skew_limit ps"
} else {
  puts "TOP CLOCK: corner $corner, reported only, since the targets stand at $judged_corner"
}

# Read a tile model's rising insertion tables from its clock pin
proc insertion_tables {path} {
  if {![file readable $path]} {
    fail "no tile model $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    fail "no clk pin in $path"
  }
  set end [string first {pin(} $text [expr {$start + 10}]]
  set pin_text [string range $text $start $end]
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $pin_text]
    if {$at < 0} {
      fail "no ${kind}_clock_tree_path on clk in $path"
    }
    if {![regexp {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} [string range $pin_text $at end] -> template values]} {
      fail "unread ${kind}_clock_tree_path table in $path"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      fail "no template $template in $path"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
      fail "${kind}_clock_tree_path in $path has [llength $values] values for [llength $index] slews"
    }
    dict set tables $kind [list $index $values]
  }
  return $tables
}

# Look a table up at a slew, linearly, and past its ends along the last step
proc look_up {table slew} {
  lassign $table index values
  set i 1
  while {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {
    incr i
  }
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

# Load the cells and the tile model of the corner
define_corners $corner
foreach lib [setting [dict get $kit_libraries $corner]] {
  read_liberty -corner $corner $lib
}
set model $tile_views/mlse_tile_$corner.lib
set tables [insertion_tables $model]
read_liberty -corner $corner $model
puts "TOP CLOCK: tile model $model"

# Load the routed top, from its database or from a DEF
if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
  set layout $::env(CLOCK_DEF)
  if {![file readable $layout]} {
    fail "no layout $layout"
  }
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS " "]] {
    read_lef $lef
  }
  read_def $layout
} else {
  set layout [setting CLOCK_DB]
  if {![file readable $layout]} {
    fail "no layout $layout"
  }
  read_db $layout
}
set block [ord::get_db_block]
puts "TOP CLOCK: layout $layout"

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
puts "TOP CLOCK: spares: $spare_line"

# Read the func constraints with the tree built
set ::TIMING_MODE func
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

# Require a routed clock, since estimates are no measure of it
set clock_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "TOP CLOCK: $clock_nets clock nets, [llength $unrouted] without wires"
if {$clock_nets == 0} {
  fail "no clock nets in $layout"
}
if {[llength $unrouted] > 0} {
  fail "clock nets without wires, such as [lindex $unrouted 0]: route the top first"
}

# Extract the parasitics, or read the SPEF given
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [setting CLOCK_SPEF none]
if {$spef eq "none"} {
  extract_parasitics -ext_model_file [setting RCX_RULES]
  set spef [file rootname $report_file].spef
  if {$report_file eq "/dev/stdout"} {
    set spef [file join [pwd] top_clock_report.spef]
  }
  write_spef $spef
}
if {![file readable $spef]} {
  fail "no parasitics $spef"
}
read_spef $spef
puts "TOP CLOCK: parasitics $spef"

# Sort the clock pins into the top's flops and the tiles, without the spares
set flop_pins {}
set tile_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tile_pins $pin
  } elseif {![string match ICG* [$master getName]] && ![string match spare_* [$inst getName]]} {
    lappend flop_pins $pin
  }
}
set tile_pins [lmap entry [lsort -integer -index 0 [lmap pin $tile_pins {
  list [[[[sta::sta_to_db_pin $pin] getInst] getBBox] xMin] $pin
}]] {lindex $entry 1}]
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr tile_count
  }
}
puts "TOP CLOCK: [llength $flop_pins] top flops, [llength $tile_pins] of $tile_count tile clock pins"
if {[llength $flop_pins] == 0} {
  fail "no top flops on the clock"
}
if {[llength $tile_pins] != $tile_count} {
  fail "[expr {$tile_count - [llength $tile_pins]}] tiles get no clock"
}

# Require every flop of the named groups among the flops timed
# A flop that the tree missed would otherwise drop out of the figures unseen.
set timed_flops [dict create]
foreach pin $flop_pins {
  dict set timed_flops [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
}
set required_lines {}
foreach pattern [setting CLOCK_REQUIRED_FLOPS " "] {
  set present 0
  set untimed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {![$master isSequential] || [string match ICG* [$master getName]] || ![string match $pattern $name]} {
      continue
    }
    incr present
    if {![dict exists $timed_flops $name]} {
      lappend untimed $name
    }
  }
  set line "[expr {$present - [llength $untimed]}] of $present flops $pattern timed"
  puts "TOP CLOCK: $line"
  lappend required_lines $line
  if {$present == 0} {
    fail "no flop $pattern in $layout"
  }
  if {[llength $untimed] > 0} {
    fail "[llength $untimed] flops $pattern not timed, such as [lindex $untimed 0]"
  }
}

# Port registers of the equalizer and the FEC
set clock_pin_of [dict create]
foreach pin $flop_pins {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_register_names [dict create]
foreach pin [concat [get_fanout -from [get_ports eq_*] -endpoints_only -flat] \
  [get_fanin -to [get_ports fec_*] -startpoints_only -flat]] {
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
puts "TOP CLOCK: [llength $port_pins] port registers of eq_* and fec_*"
if {[llength $port_pins] == 0} {
  fail "no port registers on eq_* or fec_*"
}

# Rising clock arrival at a pin, early and late
proc arrival_range {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# Rising clock arrival at a pin, midway between early and late
proc arrival {pin corner} {
  lassign [arrival_range $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# Greatest rising slew at a pin at a corner
proc rise_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
    fail "no rising slew at [get_full_name $pin] in $corner: $text"
  }
  return $greatest
}

# Measure the corner
set out [open $report_file w]
puts $out "Top clock insertion and skew: $layout"
puts $out "Parasitics: $spef"
if {$judged} {
  puts $out "Limits: insertion at most $insertion_limit ps, skew at most $skew_limit ps, over the top's flops and every tile register"
} else {
  puts $out "Reported only: the targets stand at $judged_corner"
}
foreach line $required_lines {
  puts $out "Required: $line"
}
puts $out "Spares: $spare_line"
set misses {}
if {[llength $spare_misses]} {
  lappend misses "spares: $spare_pins off the cluster's tie net, such as [lindex $spare_misses 0]"
}

# Top flops
set earliest_flop ""
set latest_flop ""
set flop_sum 0.0
foreach pin $flop_pins {
  set time [arrival $pin $corner]
  set flop_sum [expr {$flop_sum + $time}]
  if {$earliest_flop eq "" || $time < [lindex $earliest_flop 0]} {
    set earliest_flop [list $time [get_full_name $pin]]
  }
  if {$latest_flop eq "" || $time > [lindex $latest_flop 0]} {
    set latest_flop [list $time [get_full_name $pin]]
  }
}
set flop_mean [expr {$flop_sum / [llength $flop_pins]}]
puts $out "\n==== Corner $corner"
puts $out [format "%-34s %9s %9s %9s %9s %9s" place "pin ps" "slew ps" "inside ps" "first ps" "last ps"]
puts $out [format "%-34s %9s %9s %9s %9.1f %9.1f" "top flops ([llength $flop_pins])" - - - \
  [lindex $earliest_flop 0] [lindex $latest_flop 0]]
set first $earliest_flop
set last $latest_flop

# Tile registers, at the pin plus the model's insertion
foreach pin $tile_pins {
  set latency [arrival $pin $corner]
  set slew [rise_slew $pin $corner]
  set inside_first [look_up [dict get $tables min] $slew]
  set inside_last [look_up [dict get $tables max] $slew]
  set tile_first [expr {$latency + $inside_first}]
  set tile_last [expr {$latency + $inside_last}]
  puts $out [format "%-34s %9.1f %9.1f %4.0f-%-4.0f %9.1f %9.1f" [get_full_name $pin] $latency $slew \
    $inside_first $inside_last $tile_first $tile_last]
  if {$tile_first < [lindex $first 0]} {
    set first [list $tile_first "registers of [get_full_name $pin]"]
  }
  if {$tile_last > [lindex $last 0]} {
    set last [list $tile_last "registers of [get_full_name $pin]"]
  }
}

# Port registers and the reference of the port budgets
# The constraints count the port budgets from the top flop that
# at_mean_arrival picks, the one nearest the mean arrival of the top's flops.
set port_values [lmap pin $port_pins {arrival $pin $corner}]
set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
set reference_words [at_mean_arrival clk]
if {[llength $reference_words] != 4} {
  fail "at_mean_arrival gave no reference register: $reference_words"
}
set reference [lindex $reference_words end]
lassign [arrival_range $reference $corner] reference_early reference_late
set reference_middle [arrival $reference $corner]
puts $out [format "\nTop flops: mean arrival %.1f ps" $flop_mean]
puts $out [format "Port registers of eq_* and fec_*: %d, mean arrival %.1f ps, %.1f to %.1f ps" \
  [llength $port_pins] $port_mean [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
puts $out [format "Reference of the port budgets: %s, %.1f ps (early %.1f, late %.1f)" \
  [get_full_name $reference] $reference_middle $reference_early $reference_late]

# Judge the corner
set insertion [lindex $last 0]
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
puts $out [format "\nEarliest %.1f ps at %s" [lindex $first 0] [lindex $first 1]]
puts $out [format "Latest %.1f ps at %s" [lindex $last 0] [lindex $last 1]]
puts $out [format "Insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $insertion $insertion_limit $skew $skew_limit]
puts [format "TOP CLOCK: %s insertion %.1f ps, skew %.1f ps, from %s to %s" $corner $insertion $skew \
  [lindex $first 1] [lindex $last 1]]
puts [format "TOP CLOCK: %s top flops mean %.1f ps, port registers mean %.1f ps, reference %s at %.1f ps" \
  $corner $flop_mean $port_mean [get_full_name $reference] $reference_middle]
if {$judged && $insertion > $insertion_limit} {
  lappend misses [format "%s insertion %.1f ps over %s ps" $corner $insertion $insertion_limit]
}
if {$judged && $skew > $skew_limit} {
  lappend misses [format "%s skew %.1f ps over %s ps" $corner $skew $skew_limit]
}

# Verdict
if {[llength $misses] > 0} {
  puts $out "\nFAIL: [join $misses {; }]"
  close $out
  fail [join $misses "; "]
}
if {!$judged} {
  puts $out "\nREPORTED"
  close $out
  puts "TOP CLOCK: $corner reported"
  exit 0
}
puts $out "\nPASS"
close $out
puts "TOP CLOCK: PASS"
