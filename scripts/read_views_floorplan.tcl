# Tile abstract in the floorplan of the top

foreach lef $::env(READ_LEF) {
  read_lef $lef
}
read_def $::env(READ_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Write the tile's abstract: its size and each pin with its shapes
set master [[ord::get_db] findMaster mlse_tile]
if {$master eq "NULL"} {
  error "no mlse_tile in the abstracts read"
}
set channel [open $::env(READ_OUTPUT).tmp w]
puts $channel "master\t[$master getName]\t[$master getType]\t[expr {[$master getWidth] / double($units)}]\t[expr {[$master getHeight] / double($units)}]"
foreach terminal [$master getMTerms] {
  set shapes 0
  foreach pin [$terminal getMPins] {
    incr shapes [llength [$pin getGeometry]]
  }
  puts $channel "pin\t[$terminal getName]\t[$terminal getSigType]\t$shapes"
}

# Write each tile instance: placement and connected pins
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "mlse_tile"} {
    continue
  }
  set location [$instance getLocation]
  set connected 0
  foreach terminal [$instance getITerms] {
    if {[$terminal getNet] ne "NULL" && [[$terminal getMTerm] getSigType] ni {POWER GROUND}} {
      incr connected
    }
  }
  puts $channel "instance\t[$instance getName]\t[$instance getPlacementStatus]\t[expr {[lindex $location 0] / double($units)}]\t[expr {[lindex $location 1] / double($units)}]\t[$instance getOrient]\t$connected"
}
set die [$block getDieArea]
puts $channel "die\t[expr {[$die xMax] / double($units)}]\t[expr {[$die yMax] / double($units)}]"
close $channel
file rename -force $::env(READ_OUTPUT).tmp $::env(READ_OUTPUT)
puts "read_views: wrote $::env(READ_OUTPUT)"
