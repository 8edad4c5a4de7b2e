# Szeged-MLSE top constraints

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Equalizer
set_input_delay {*}$outside -max 355 [get_ports eq_*]
set_input_delay {*}$outside -min 0 [get_ports eq_*]

# FEC
set_output_delay {*}$outside -max 400 [get_ports fec_*]
set_output_delay {*}$outside -min 0 [get_ports fec_*]

# Scan
# Shift gives the chip 2 ns of the 5 ns period outside the top. In func the ports are in no use: scan_en held low
# keeps scan_in from every register, and scan_out shows the last scan flop of its chain, which the chip does not
# read. There they take 1 ps outside, the least budget above 0 that sign-off takes, which keeps them constrained,
# lets the flow, which leaves scan_en free, repair the holds that shift checks from 0 ps, and asks nothing of the
# chip in func.
set scan_budget [dict get {func 1 shift 2000} $timing_mode]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$timing_mode eq "shift"} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Tile inputs tied through the row
# Set the row-end ties and the root cut on the tile inputs that they reach through
# other tiles' pass-through muxes, because a tile's timing model cannot carry a
# constant and would leave those inputs without an arrival. The list is generated
# from the RTL by constant folding.
source [file join [file dirname [info script]] mlse_top_constants.sdc]

# Reset
# Bound rst_n to one functional period, so that an assertion before edge j reaches the internal reset register
# by edge j+1. It is asynchronous and only clears the synchronizer, which times its release.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 889
# Drop the hold and removal checks from rst_n, because the synchronizer absorbs a release near an edge.
set_false_path -hold -from [get_ports rst_n]
