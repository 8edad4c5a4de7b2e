# Time the tile model's check arcs directly, with and without the adders' arcs
#
# The model writer does not take every arc of the kit's full adder from one
# output pin to another (FAx1 CON to SN, six of whose seven arcs hold a
# condition; the half adder HAxp5 has the same kind), which flat timing takes.
# A lane input whose worst setup path runs B to CON to SN in a node adder then
# gets a setup arc up to 10 ps below the same check timed directly, and hold
# arcs come out low by up to 8 ps where such an arc is the faster one.
#
# Its data-slew term also comes out low at every data slew above zero on some
# inputs (by up to 4 ps on scan_en, whose net reaches every scan flop), while
# it agrees at zero slew.
#
# This script times every data input's setup and hold checks at each point of
# the model's slew grid (clock slew by data slew), once as the design is and
# once with the adders' CON to SN arcs disabled, and writes the values to a
# table. scripts/model_arcs.py raises each model value that lies below the
# direct timing to it, and stops unless the two causes account for the gap.
# Output arrivals must not change when the arcs are disabled, since only the
# check arcs are mended; the script stops if they do. The model's delay arcs
# were compared with direct timing in the same way (run tile-models-2) and
# are left as written.
#
# Inputs: the session as the model was written, and the variables
#   model_arcs_model  the model written, for its slew grid
#   model_arcs_table  file to write
# Values are in the library's time unit (ps). A check's value is the model's:
# setup = period - setup slack, hold = -(hold slack), with each data input
# launched at zero from the clock's edge and no clock uncertainty.

proc model_arcs_inputs {} {
  set inputs {}
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  return $inputs
}

proc model_arcs_cells {} {
  set cells {}
  foreach pattern {*/FAx1_* */HAxp5_*} {
    foreach cell [get_lib_cells -quiet $pattern] {
      lappend cells $cell
    }
  }
  return $cells
}

proc model_arcs_value {port property period} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return NA
  }
  if {[string match slack_max* $property]} {
    return [format %.4f [expr {$period - $slack}]]
  }
  return [format %.4f [expr {-$slack}]]
}

# The model's grid: these points, then each pin's own slew limit
set model_arcs_grid {0 5 10 20 40 80 160}
set model_arcs_limits [dict create]
set model_arcs_source [open $model_arcs_model r]
set model_arcs_pin ""
while {[gets $model_arcs_source line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]*)"?\)\s*\{} $line -> name]} {
    set model_arcs_pin $name
  } elseif {$model_arcs_pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit]} {
    dict set model_arcs_limits $model_arcs_pin [format %.3f $limit]
  }
}
close $model_arcs_source
set model_arcs_clock [lindex [all_clocks] 0]
if {[llength [all_clocks]] != 1} {
  error "model_arcs: one clock expected, [llength [all_clocks]] found"
}
set model_arcs_period [get_property $model_arcs_clock period]
set model_arcs_clock_port [get_ports [get_full_name [lindex [get_property $model_arcs_clock sources] 0]]]
set model_arcs_data [model_arcs_inputs]
set model_arcs_cell_list [model_arcs_cells]
if {[llength $model_arcs_cell_list] == 0} {
  error "model_arcs: no adder cells in the libraries"
}

# Launch every data input at the clock's edge, without uncertainty
set_clock_uncertainty -setup 0 $model_arcs_clock
set_clock_uncertainty -hold 0 $model_arcs_clock
set_input_delay 0 -clock $model_arcs_clock $model_arcs_data

# Outputs must not see the arcs
set_input_transition 20 $model_arcs_clock_port
set_input_transition 10 $model_arcs_data
set model_arcs_outputs {}
set model_arcs_properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
foreach port [all_outputs] {
  set row {}
  foreach property $model_arcs_properties {
    lappend row [get_property $port $property]
  }
  lappend model_arcs_outputs $row
}
set_disable_timing -from CON -to SN $model_arcs_cell_list
set model_arcs_changed 0
foreach port [all_outputs] row $model_arcs_outputs {
  foreach property $model_arcs_properties value $row {
    set now [get_property $port $property]
    if {$now eq $value} {
      continue
    }
    # An untimed output (held by case analysis) reads as infinite
    if {[catch {expr {abs($value - $now) > 0.001}} apart] || $apart} {
      incr model_arcs_changed
      puts "model_arcs: [get_full_name $port] $property $value with the arcs, $now without"
    }
  }
}
unset_disable_timing -from CON -to SN $model_arcs_cell_list
if {$model_arcs_changed} {
  error "model_arcs: $model_arcs_changed output arrivals depend on the adders' CON to SN arcs, which this script does not mend"
}

# Only checks at registers and clock gates count
set_false_path -to [all_outputs]

proc model_arcs_limit {name} {
  if {![dict exists $::model_arcs_limits $name]} {
    error "model_arcs: the model gives $name no max_transition"
  }
  return [dict get $::model_arcs_limits $name]
}
set model_arcs_clock_name [get_full_name $model_arcs_clock_port]
set model_arcs_points [llength $model_arcs_grid]

set model_arcs_file [open $model_arcs_table w]
puts $model_arcs_file "# generated by flow/mlse_tile/model_arcs.tcl: data input check values (ps), as the design is (with) and with the adders' CON to SN arcs disabled (without)"
puts $model_arcs_file "arcs\tclock_point\tdata_point\tpin\tclock_slew\tdata_slew\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
set model_arcs_checks {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
foreach arcs {with without} {
  if {$arcs eq "without"} {
    set_disable_timing -from CON -to SN $model_arcs_cell_list
  }
  for {set clock_point 0} {$clock_point <= $model_arcs_points} {incr clock_point} {
    if {$clock_point < $model_arcs_points} {
      set clock_slew [lindex $model_arcs_grid $clock_point]
    } else {
      set clock_slew [model_arcs_limit $model_arcs_clock_name]
    }
    set_input_transition $clock_slew $model_arcs_clock_port
    for {set data_point 0} {$data_point <= $model_arcs_points} {incr data_point} {
      if {$data_point < $model_arcs_points} {
        set_input_transition [lindex $model_arcs_grid $data_point] $model_arcs_data
      } else {
        foreach port $model_arcs_data {
          set_input_transition [model_arcs_limit [get_full_name $port]] $port
        }
      }
      foreach port $model_arcs_data {
        set name [get_full_name $port]
        set data_slew [expr {$data_point < $model_arcs_points ? [lindex $model_arcs_grid $data_point] : [model_arcs_limit $name]}]
        set row [list $arcs $clock_point $data_point $name $clock_slew $data_slew]
        foreach property $model_arcs_checks {
          lappend row [model_arcs_value $port $property $model_arcs_period]
        }
        puts $model_arcs_file [join $row \t]
      }
    }
  }
}
close $model_arcs_file
unset_disable_timing -from CON -to SN $model_arcs_cell_list
puts "model_arcs: wrote $model_arcs_table ([llength $model_arcs_data] inputs, [expr {$model_arcs_points + 1}] by [expr {$model_arcs_points + 1}] slews)"

