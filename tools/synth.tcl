# Synthesis of one level

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
set start_ms [clock milliseconds]
puts "synth: $top into $out_dir"

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, base flavour only
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {SIMPLE INVBUF AO OA SEQ} {
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty $libs

# Bar cells without a scan twin
# Plain flops must become DFFHQNx1, which the scan step swaps for SDFHx1. The
# ICG cells are barred for inferred gating only; instantiated gates stay.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ*
  DHL* DLL* SDF* ICG*
}

# Bar the level's own extra cells
if {[info exists env(SYNTH_DONT_USE)] && [string trim $env(SYNTH_DONT_USE)] ne ""} {
  puts "synth: also barred $env(SYNTH_DONT_USE)"
  set_dont_use $env(SYNTH_DONT_USE)
}

# Read the sources
set files {}
set list_file [open $env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list_file

set rtl_options [list -top $top]
foreach define $env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $files

# Keep every register as written
# The sign-off's rtl check pairs registers by name and cannot follow merged,
# constant or complemented ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the constraints
set sdc $env(SYNTH_SDC)
set period_options {}
if {$sdc ne "" && [file exists $sdc]} {
  puts "synth: constraints $sdc"
  read_sdc -read_dir $env(SYNTH_SDC_READ_DIR) $sdc

  # Take the clock as ideal
  # The constraints count port delays from the registers' mean clock arrival.
  # Without a latency the estimate counts them from the clock pin instead and
  # hands every port path the depth of its own tree estimate as spare time.
  set_clock_latency 0 [all_clocks]
} else {
  flow_warning "no constraints at '$sdc'; timing against a bare $env(SYNTH_PERIOD) ps clock"
  set period_options [list -period $env(SYNTH_PERIOD)]
}

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Build the netlist
synthesize {*}$period_options -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format full > $out_dir/paths.rpt
report_checks -path_count 1000 -format end > $out_dir/endpoints.rpt

# Write the equivalence reference
file mkdir $out_dir/reference
write_reference -findings $out_dir/reference/findings.txt $out_dir/reference/$top.ref.v

# Count the level's own cells
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes {*}[get_cells -hierarchical -filter "ref_name == $box"]
}
set own_cells 0
set flops 0
set clock_gates 0
set area 0.0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[lsearch -exact $env(SYNTH_BLACKBOXES) $ref] >= 0} {
    continue
  }
  incr own_cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $ref] || [string match SDF* $ref]} {
    incr flops
  }
  if {[string match ICG* $ref]} {
    incr clock_gates
  }
}
set slack [worst_slack -max]
if {$slack > 1e20} {
  set slack none
} else {
  set slack [format %.1f $slack]
}
set seconds [format %.1f [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
set counts [open $out_dir/counts.txt w]
puts $counts "top $top"
puts $counts "cells $own_cells"
puts $counts "flops $flops"
puts $counts "clock_gates $clock_gates"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "blackboxes [llength $boxes]"
puts $counts "ideal_slack_ps $slack"
puts $counts "seconds $seconds"
close $counts
puts "synth: $own_cells cells, $flops flops, [format %.1f $area] um2, slack with ideal clocks $slack ps, $seconds s"
