# Stand-alone constraints of one level, mode and corner

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set project_sdc $::env(VIEW_SDC)
set signoff_sdc $::env(VIEW_SIGNOFF_SDC)
set output $::env(VIEW_OUTPUT)
puts "handoff_sdc: $level $mode $corner: reading the routed layout"

# Load the corner's libraries, the routed layout and its parasitics
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Record where each clock's mean-arrival reference resolves
# The SDC sources the sign-off's procedures again, which defines at_mean_arrival
# anew without the trace, so the trace is set again after every source.
set references {}
proc record_reference {command code result operation} {
  if {$code != 0} {
    return
  }
  set at [lsearch -exact $result -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival gave no reference pin ($result); the clock tree is not seen"
  }
  set clock [lindex $result [expr {[lsearch -exact $result -clock] + 1}]]
  lappend ::references $clock [get_full_name [lindex $result $at+1]]
}
proc trace_reference {args} {
  if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave record_reference
  }
}
trace add execution source leave trace_reference

# Read the project's constraints as the sign-off does
source $signoff_sdc
set ::clock_tree_built 1
set ::TIMING_MODE $mode
set ::env(TIMING_MODE) $mode
source $project_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
trace remove execution source leave trace_reference
if {![llength $references]} {
  error "$project_sdc asked for no mean-arrival reference"
}

# Take each reference pin's clock arrival, early and late
# The timer counts an input or output delay with -reference_pin from the
# reference pin's early arrival for -min and its late arrival for -max.
set arrivals {}
foreach {clock pin_name} $references {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at $pin_name"
  }
  lappend arrivals [list $clock $pin_name $early $late]
  puts [format "handoff_sdc: %s reference %s, early %.4f, late %.4f" $clock $pin_name $early $late]
}

# Replay the constraints as text in a second interpreter
# Queries come back as their own text, constraint commands are written out,
# and a delay with a reference pin is written against the ideal clock edge.
set replay [interp create]
$replay eval [list set ::TIMING_MODE $mode]
$replay eval [list set ::env(TIMING_MODE) $mode]
$replay eval [list set signoff_sdc [file normalize $signoff_sdc]]
$replay eval [list set arrivals $arrivals]
$replay eval [list set project_sdc [file normalize $project_sdc]]
$replay alias ports_of ports_of
$replay alias reached_ports reached_ports

# Name the ports that a replayed query matches in the design
proc ports_of {query} {
  if {![regexp {^\x01(.*)\x01$} $query -> text]} {
    error "expected a query for the ports, not $query"
  }
  set names {}
  foreach object [uplevel #0 $text] {
    if {[string match *_p_Port $object]} {
      lappend names [get_full_name $object]
    }
  }
  return $names
}

# Name the ports on the far side of the paths from or to a replayed query
proc reached_ports {query option} {
  if {![regexp {^\x01(.*)\x01$} $query -> text]} {
    error "expected a query for the path ends, not $query"
  }
  set objects [uplevel #0 $text]
  if {$option eq "-to"} {
    set found [get_fanout -from $objects -endpoints_only -flat]
  } else {
    set found [get_fanin -to $objects -startpoints_only -flat]
  }
  set names {}
  foreach object $found {
    set name [get_full_name $object]
    if {[llength [get_ports -quiet $name]]} {
      lappend names $name
    }
  }
  return $names
}
$replay eval {
  set lines {}
  set written {}
  set offsets {}
  set folded {}
  set asked 0
  set queries {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    all_clocks all_inputs all_outputs all_registers}
  set constraints {create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
    set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
    set_max_transition set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
    set_propagated_clock set_sense set_timing_derate}

  # Copy the comments of the command's paragraph that are not yet written
  proc comments {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file] && [dict exists $frame line]} {
        break
      }
    }
    if {$level == 0} {
      return
    }
    set file [dict get $frame file]
    if {![info exists ::text($file)]} {
      set channel [open $file]
      set ::text($file) [split [read $channel] \n]
      close $channel
    }
    set start [expr {[dict get $frame line] - 1}]
    while {$start > 0 && [string trim [lindex $::text($file) $start-1]] ne ""} {
      incr start -1
    }
    set found {}
    for {set at $start} {$at < [dict get $frame line] - 1} {incr at} {
      set line [string trim [lindex $::text($file) $at]]
      if {[string index $line 0] eq "#" && ![dict exists $::written $file,$at]} {
        dict set ::written $file,$at 1
        lappend found $line
      }
    }
    if {[llength $found]} {
      lappend ::lines "" {*}$found
    }
  }

  # Quote an argument, leaving a query as it was written
  proc word {argument} {
    if {[regexp {^\x01(.*)\x01$} $argument -> query]} {
      return "\[$query\]"
    }
    return [list $argument]
  }

  proc emit {words} {
    comments
    lappend ::lines [join [lmap argument $words { word $argument }]]
  }

  foreach command $queries {
    proc $command {args} "return \"\\x01\[list $command {*}\$args\]\\x01\""
  }
  foreach command $constraints {
    proc $command {args} "emit \[list $command {*}\$args\]"
  }

  # Time the clock through its routed tree, which the folded delays assume
  rename create_clock emit_create_clock
  proc create_clock {args} {
    emit_create_clock {*}$args
    set at [lsearch -exact $args -name]
    if {$at < 0} {
      error "create_clock without -name is not supported"
    }
    lappend ::lines "# Propagate the clock through the routed tree" \
      "set_propagated_clock \[get_clocks [list [lindex $args $at+1]]\]"
  }

  # Hand out the reference that the timing session resolved
  proc at_mean_arrival {clock} {
    set next [lindex $::arrivals $::asked]
    if {[lindex $next 0] ne $clock} {
      error "at_mean_arrival $clock: the timing session resolved [lindex $next 0] at this call"
    }
    incr ::asked
    return [list -clock $clock -reference_pin \x02[expr {$::asked - 1}]]
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival is not supported in stand-alone constraints"
  }

  # Fold the reference arrival into a port delay
  proc fold {command arguments} {
    set flags {}
    set sides {}
    set reference ""
    set values {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set argument [lindex $arguments $at]
      switch -exact -- $argument {
        -clock {
          lappend flags -clock [lindex $arguments [incr at]]
        }
        -reference_pin {
          set reference [lindex $arguments [incr at]]
        }
        -max - -min {
          lappend sides $argument
        }
        -rise - -fall - -add_delay - -clock_fall {
          lappend flags $argument
        }
        default {
          if {[string index $argument 0] eq "-" && ![string is double -strict $argument]} {
            error "$command: option $argument is not supported"
          }
          lappend values $argument
        }
      }
    }
    if {$reference eq ""} {
      emit [list $command {*}$arguments]
      return
    }
    if {![regexp {^\x02(\d+)$} $reference -> index]} {
      error "$command: reference pin $reference is not one that at_mean_arrival gave"
    }
    if {[llength $values] != 2} {
      error "$command: expected a delay and an object list"
    }
    lassign $values delay objects
    lassign [lindex $::arrivals $index] clock pin early late
    if {![llength $sides]} {
      set sides {-max -min}
    }
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set ports [ports_of $objects]
    if {![llength $ports]} {
      error "$command: [word $objects] matches no port"
    }
    foreach side $sides {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set number [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      if {[info exists ::open_bound]} {
        error "$command with a reference pin follows $::open_bound, which would miss its arrival"
      }
      foreach port $ports {
        dict set ::offsets $direction $side $port $arrival
      }
      dict lappend ::folded "$direction $side" $objects $arrival
      emit [list $command {*}$flags $side [format %.4f $number] $objects]
    }
  }

  # Move a path delay that ignores clock latency by the arrival folded into its ports
  # Such a bound counts a port's own delay without the reference arrival, so
  # it must shed what the folded delay gained, for example 680 - 222 ps to an
  # output whose delay went from 500 to 278 ps. A side that the bound leaves
  # open reaches the folded ports too, so the bound is repeated for them.
  proc bound {command arguments} {
    if {"-ignore_clock_latency" ni $arguments} {
      emit [list $command {*}$arguments]
      return
    }
    set side [expr {$command eq "set_max_delay" ? "-max" : "-min"}]
    set shift 0.0
    set value ""
    set given {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set argument [lindex $arguments $at]
      switch -exact -- $argument {
        -from - -to {
          lappend given $argument
          set direction [expr {$argument eq "-from" ? "input" : "output"}]
          set offsets {}
          set bare 0
          foreach port [ports_of [lindex $arguments [incr at]]] {
            if {[dict exists $::offsets $direction $side $port]} {
              lappend offsets [dict get $::offsets $direction $side $port]
            } else {
              incr bare
            }
          }
          if {![llength $offsets]} {
            continue
          }
          if {$bare || [llength [lsort -unique -real $offsets]] != 1} {
            error "$command $argument: the ports do not share one reference arrival"
          }
          set shift [expr {$shift + ($direction eq "input" ? 1 : -1) * [lindex $offsets 0]}]
        }
        -through - -comment {
          incr at
        }
        -ignore_clock_latency {
        }
        default {
          if {![string is double -strict $argument]} {
            error "$command: option $argument is not supported with -ignore_clock_latency"
          }
          set value $at
        }
      }
    }
    if {$value eq ""} {
      error "$command: no delay value"
    }
    set base [lindex $arguments $value]
    if {$shift != 0} {
      lset arguments $value [format %.4f [expr {$base + $shift}]]
    }
    emit [list $command {*}$arguments]

    if {[llength $given] == 1} {
      set option [expr {$given eq "-from" ? "-to" : "-from"}]
      set direction [expr {$option eq "-from" ? "input" : "output"}]
      set sign [expr {$option eq "-from" ? 1 : -1}]
      set ::open_bound "$command [lrange $arguments 0 2]"
      set reached [reached_ports [lindex $arguments [lsearch -exact $arguments $given]+1] $option]
      set note 1
      foreach {objects offset} [expr {[dict exists $::folded "$direction $side"] ? [dict get $::folded "$direction $side"] : {}}] {
        set hit 0
        foreach port [ports_of $objects] {
          if {$port in $reached} {
            set hit 1
            break
          }
        }
        if {!$hit} {
          continue
        }
        if {$note} {
          lappend ::lines "# Repeat the bound at the [set direction]s that it reaches, whose delays hold the reference arrival"
          set note 0
        }
        set repeated [lreplace $arguments $value $value]
        lappend repeated $option $objects [format %.4f [expr {$base + $shift + $sign * $offset}]]
        lappend ::lines [join [lmap argument [list $command {*}$repeated] { word $argument }]]
      }
    } elseif {![llength $given]} {
      error "$command: a bound without -from or -to is not supported with -ignore_clock_latency"
    }
  }
  proc set_max_delay {args} {
    bound set_max_delay $args
  }
  proc set_min_delay {args} {
    bound set_min_delay $args
  }
  proc set_input_delay {args} {
    fold set_input_delay $args
  }
  proc set_output_delay {args} {
    fold set_output_delay $args
  }

  # Skip the sign-off's procedures and read every other file as constraints
  set sources {}
  rename source real_source
  proc source {file} {
    if {[file normalize $file] eq $::signoff_sdc} {
      return
    }
    lappend ::sources $file
    comments
    uplevel #0 [list real_source $file]
  }

  source $project_sdc
  if {$asked != [llength $arrivals]} {
    error "the replay asked for $asked references, the timing session for [llength $arrivals]"
  }
}
set body [$replay eval {join $lines \n}]
set sources [$replay eval {set sources}]
interp delete $replay

# Name inputs from the project's root
proc project_name {file} {
  set root [pwd]/
  if {[string first $root $file] == 0} {
    return [string range $file [string length $root] end]
  }
  return $file
}

# Write the header and the constraints
set layout_date [clock format [file mtime $::env(VIEW_DB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set channel [open $output.tmp w]
puts $channel "# $level constraints, $mode mode, [string toupper $corner] corner"
puts $channel "# Generated by scripts/handoff_sdc.tcl from [join [lmap file $sources { project_name $file }] {, }]"
puts $channel "# on the routed layout [project_name $::env(VIEW_DB)] of $layout_date"
puts $channel "# with its parasitics [project_name $::env(VIEW_SPEF)]."
puts $channel "# Rebuild it with make handoff-views rather than editing it."
puts $channel "#"
puts $channel "# Times are in ps, loads in fF. The port delays count from the ideal clock edge."
foreach reference $arrivals {
  lassign $reference clock pin early late
  puts $channel [format "# They hold the budgets of %s plus the arrival of %s at the register" [file tail $project_sdc] $clock]
  puts $channel "# nearest its mean arrival, $pin,"
  puts $channel [format "# %.4f ps early and %.4f ps late at this corner. An input delay adds the" $early $late]
  puts $channel "# arrival and an output delay subtracts it, the early one for -min and the late one for -max."
}
puts $channel $body
close $channel
file rename -force $output.tmp $output
puts "handoff_sdc: wrote $output"
