# Hold buffers of a layout

# Settings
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
  puts "HOLD BUFFERS: FAIL, $message"
  exit 1
}

set layout [setting HOLD_DB]
set output [setting HOLD_OUTPUT]
set pattern [setting HOLD_PATTERN hold*]
set names_only [setting HOLD_NAMES_ONLY 0]
if {![file readable $layout]} {
  fail "no layout $layout"
}

# List the names only, for a stage before routing
if {$names_only} {
  read_db $layout
  set handle [open $output w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      puts $handle [$inst getName]
      incr count
    }
  }
  close $handle
  puts "HOLD BUFFERS: $count in $layout"
  exit 0
}

# Load one corner's cells and the extra models
set corner [setting HOLD_CORNER tt]
set kit_libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
if {![dict exists $kit_libraries $corner]} {
  fail "no libraries for corner $corner"
}
define_corners $corner
foreach lib [setting [dict get $kit_libraries $corner]] {
  read_liberty -corner $corner $lib
}
foreach lib [setting HOLD_EXTRA_LIBS " "] {
  read_liberty -corner $corner $lib
}

# Load the layout, its constraints and its parasitics
read_db $layout
set ::TIMING_MODE [setting HOLD_MODE func]
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]
set spef [setting HOLD_SPEF]
if {![file readable $spef]} {
  fail "no parasitics $spef"
}
read_spef $spef
puts "HOLD BUFFERS: $layout at $corner in $::TIMING_MODE, parasitics $spef"

# Trace the earliest path through each buffer
# A row holds the buffer, its cell, the start and end of the earliest path
# through it, that path's hold slack, the buffer's own delay on it, and the
# clock nets of the start and end registers.
set handle [open $output w]
puts $handle [join {instance cell start end slack_ps delay_ps start_cell end_cell start_clock_net end_clock_net} \t]
set count 0
set untraced 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match $pattern $name]} {
    continue
  }
  incr count
  set cell [[$inst getMaster] getName]
  set ends [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $handle [join [list $name $cell - - - - - - - -] \t]
    incr untraced
    continue
  }
  set path_end [lindex $ends 0]
  set points [$path_end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [[lindex $points end] pin]
  set delay ""
  set previous ""
  foreach point $points {
    set pin_name [get_full_name [$point pin]]
    if {$pin_name eq "$name/Y" && $previous ne ""} {
      set delay [expr {([$point arrival] - $previous) * 1e12}]
    }
    if {$pin_name eq "$name/A"} {
      set previous [$point arrival]
    }
  }
  if {$delay eq ""} {
    fail "path through $name/A does not pass $name/Y"
  }
  set clock_nets {}
  set cells {}
  foreach pin [list $start_pin $end_pin] {
    set net -
    set owner port
    set pin_name [get_full_name $pin]
    if {[llength [get_ports -quiet $pin_name]] == 0} {
      set owner [get_property [get_cells -of_objects $pin] ref_name]
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] in {CLK clk}} {
          set net [get_full_name [get_nets -of_objects $other]]
        }
      }
    }
    lappend clock_nets $net
    lappend cells $owner
  }
  puts $handle [join [list $name $cell [get_full_name $start_pin] [get_full_name $end_pin] \
    [format %.2f [expr {[$path_end slack] * 1e12}]] [format %.2f $delay] {*}$cells {*}$clock_nets] \t]
  if {$count % 1000 == 0} {
    puts "HOLD BUFFERS: $count traced"
  }
}
close $handle
puts "HOLD BUFFERS: $count buffers, $untraced on no timed path, written to $output"
if {$count == 0} {
  fail "no instance matches $pattern in $layout"
}
