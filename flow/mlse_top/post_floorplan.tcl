# Scan swap and scan enable

set block [ord::get_db_block]

# Note the band region of each flop, which the swap would lose
# The swap makes every flop anew, and a new instance belongs to no group.
set flop_groups {}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flop_groups [$inst getName] $group
  }
}

# Swap the top's flops for scan flops
# The reset synchronizer's two stages have an asynchronous clear that no scan
# flop has, so the swap leaves them plain.
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Put the scan flops back into their regions
foreach {name group} $flop_groups {
  $group addInst [$block findInst $name]
}
puts "Scan swap: [expr {[llength $flop_groups] / 2}] flops back in their band regions"

# Buffer the inputs that meet logic or a tile rather than a register
# DONT_BUFFER_PORTS leaves every port bare, and these feed gates or tile pins,
# which need a buffer of the block's own behind the pin. Repairs may not take
# them out.
set buffer_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set buffered {}
foreach bterm [$block getBTerms] {
  foreach pattern $::env(TOP_BUFFERED_INPUTS) {
    if {[string match $pattern [$bterm getName]]} {
      lappend buffered [$bterm getName]
      break
    }
  }
}
foreach name $buffered {
  set port_net [[$block findBTerm $name] getNet]
  set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set inst [odb::dbInst_create $block $buffer_master [string map {[ _ ] {}} $name]_port_buffer]
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
}
puts "Port buffers on [llength $buffered] inputs: $buffered"

# Leave scan_en free for the rest of the flow
# The constraints hold it at 0 in func, which would leave it without a buffer
# tree and the shift paths without hold repair.
unset_case_analysis [get_ports scan_en]

# Time scan_en in the flow from the clock edge
# Shift gives it three times as long, but left untimed, slew repair strung its
# buffers in one chain along the row, 3.6 ns from the pin to tile 15's slices.
set_input_delay -clock clk -max 0 [get_ports scan_en]
