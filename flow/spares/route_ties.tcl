# Tie net routing with every other net held

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_IN_DEF)
set block [ord::get_db_block]

# Hold every other net as special wiring
# The router moves neighbouring wires and clock trunks when it routes a few
# nets on a routed layout, even with their wires fixed. As special wiring,
# they are obstacles only, and the tie routes are spliced back afterwards.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set shapes 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  return $shapes
}

set ties {}
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[string match "spare_c*_tielo" [$net getName]]} {
    lappend ties $net
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "spares: held $held nets ($shapes shapes) as special wiring, [llength $ties] tie nets to route"

# Route the tie nets on M2 and M3 above their M1 pins
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -output_drc $::env(SPARE_DRC_REPORT) -verbose 1

write_def $::env(SPARE_OUT_DEF)
