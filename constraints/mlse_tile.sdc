# Szeged-MLSE tile constraints

# Select the mode
set timing_mode func
if {[info exists ::TIMING_MODE]} {
    set timing_mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
}
set clock_period [dict get {func 889 shift 5000} $timing_mode]

# Clock clk
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {$timing_mode eq "func"} {
    # Hold scan_en low in func, because it only shifts the chains and opens the clock gates in test.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# Leave the drivers out when TIMING_VIEW is 1, because the model writer adds the clock port's driver to every arc.
set timing_view 0
if {[info exists ::TIMING_VIEW]} {
    set timing_view $::TIMING_VIEW
} elseif {[info exists ::env(TIMING_VIEW)]} {
    set timing_view $::env(TIMING_VIEW)
}
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lanes
# The earliest changes at the inputs are those that the top's clock gives
# between neighbouring tiles, less a share for layout changes. The
# specification derives them; zero would ask for hold buffers that no real
# path needs.
set_input_delay {*}$outside -max 240 [get_ports {west_lane_in* east_lane_in*}]
set_input_delay {*}$outside -min 50 [get_ports {west_lane_in* east_lane_in*}]
set lane_output_delay 500
set_output_delay {*}$outside -max $lane_output_delay [get_ports {west_lane_out* east_lane_out*}]
set_output_delay {*}$outside -min 0 [get_ports {west_lane_out* east_lane_out*}]

# Boundary buses
set_input_delay {*}$outside -max 450 [get_ports {west_slot_in* east_slot_in*}]
set_input_delay {*}$outside -min 35 [get_ports {west_slot_in* east_slot_in*}]
set slot_output_delay 290
set_output_delay {*}$outside -max $slot_output_delay [get_ports {west_slot_out* east_slot_out*}]
set_output_delay {*}$outside -min 0 [get_ports {west_slot_out* east_slot_out*}]

# Lane and slot launch
# Hold every path from a register to a lane or slot pin to 180 ps from the
# register's clock pin. A level 2 lane leaves one tile, passes a whole tile and
# ends in a node product, and slot 7 passes three tiles into tile 3. The output
# delays alone, which must leave room for the pass-through arcs on the same
# pins, let the launch take up to 362 ps on a lane and 572 ps on a slot. A max
# delay's required time still counts the output delay, so each bound is that
# output delay plus 180 ps.
set launch_limit 180
set_max_delay -ignore_clock_latency [expr {$lane_output_delay + $launch_limit}] \
    -from [all_registers -clock_pins] -to [get_ports {west_lane_out* east_lane_out*}]
# Bound the slot launch in the same way, for slots that pass whole tiles
set_max_delay -ignore_clock_latency [expr {$slot_output_delay + $launch_limit}] \
    -from [all_registers -clock_pins] -to [get_ports {west_slot_out* east_slot_out*}]

# Symbols
set_input_delay {*}$outside -max 150 [get_ports {sym_valid sym_data*}]
set_input_delay {*}$outside -min 10 [get_ports {sym_valid sym_data*}]

# Configuration and reset
set_input_delay {*}$outside -max 400 [get_ports {cfg_we cfg_level* rst_n}]
set_input_delay {*}$outside -min 30 [get_ports {cfg_we cfg_level*}]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Decisions
set_output_delay {*}$outside -max 150 [get_ports dec_data*]
set_output_delay {*}$outside -min 0 [get_ports dec_data*]

# Scan
# In func the chains carry nothing in use, so their ports take the functional 400 ps only to stay constrained.
set scan_budget [dict get {func 400 shift 2000} $timing_mode]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$timing_mode eq "shift"} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Position code
# Bound tile_pos loosely by two functional periods, because the top ties it to the tile's number and it settles
# at power-up. The bound only keeps the port timed.
set_max_delay -ignore_clock_latency -from [get_ports tile_pos*] 1778
# Cut the hold check from tile_pos, because the tied code never changes after power-up.
set_false_path -hold -from [get_ports tile_pos*]
