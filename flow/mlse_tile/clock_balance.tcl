# Clock band balance

# Each tap's tree is balanced within itself, but the bands differ in depth
# because the southern band holds most of the gates. Delay buffers in front
# of the earlier taps bring every band to the latest one's mean arrival. A
# band gets one only while it is early by more than half a buffer's delay.
# In front of a tap a BUFx4 adds 27 to 30 ps at the slow corner; with a
# tolerance of 12 ps, a band 12.0 ps early was padded to 14.9 ps late and
# pushed the tile's latest flop to 230.2 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $::env(CORNERS) 0]
set delay_cell BUFx4_ASAP7_75t_L
set tolerance 14.5
set most_buffers 8

# Register clock pins below a net, through buffers and gates
proc sinks_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match SDF* [get_property $cell ref_name]]} {
        lappend pins $pin
        continue
      }
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets {*}[get_nets -of_objects $out]
      }
    }
  }
  return $pins
}

# Mean rising clock arrival over pins, midway between early and late
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "BALANCE: no rising clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Measure every band
set taps {}
for {set k 0} {[$block findInst clk_tap_${k}_buffer] ne "NULL"} {incr k} {
  dict set taps $k pins [sinks_below [get_nets -of_objects [get_pins clk_tap_${k}_buffer/Y]]]
  dict set taps $k mean [mean_arrival [dict get $taps $k pins] $corner]
  dict set taps $k added 0
}
set target [tcl::mathfunc::max {*}[dict values [dict map {k tap} $taps { dict get $tap mean }]]]
dict for {k tap} $taps {
  puts [format "Clock balance: band %d, %d flops, mean %.1f ps at %s" $k [llength [dict get $tap pins]] [dict get $tap mean] $corner]
}

# Pad the early bands, one buffer at a time
# The trunk stays untouchable for the repairs, but not for this step.
set spine [get_nets clk_trunk_spine]
unset_dont_touch $spine
dict for {k tap} $taps {
  set head clk_tap_${k}_buffer
  unset_dont_touch [get_cells $head]
  while {$target - [dict get $taps $k mean] > $tolerance && [dict get $taps $k added] < $most_buffers} {
    set box [[$block findInst $head] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $head/A] \
      -location $location -buffer_name clk_tap_${k}_delay -net_name clk_tap_${k}_delayed
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $head/A]] -filter "direction == output"]
    set head [get_full_name [get_cells -of_objects $driver]]
    set_dont_touch [get_cells $head]
    set_dont_touch [get_nets -of_objects [get_pins $head/Y]]
    dict set taps $k added [expr {[dict get $taps $k added] + 1}]
    estimate_parasitics -placement
    dict set taps $k mean [mean_arrival [dict get $taps $k pins] $corner]
  }
  set_dont_touch [get_cells clk_tap_${k}_buffer]
  puts [format "Clock balance: band %d, %d delay buffers, mean %.1f ps against %.1f" \
    $k [dict get $taps $k added] [dict get $taps $k mean] $target]
}
set_dont_touch $spine

# Put the delay buffers on the supplies
global_connect
