# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {dbu_value} {
  return [format %.3f [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Find the tiles in row order and the gaps beside them
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set tile_master [[lindex $tiles 0] getMaster]
set gaps {}
set west [$core xMin]
foreach tile $tiles {
  lappend gaps [list $west [[$tile getBBox] xMin]]
  set west [[$tile getBBox] xMax]
}
lappend gaps [list $west [$core xMax]]

# Connect every cell and tile to the two rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails along the rows of the bands, channels and end strips
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Feed the rows of each gap from pairs of M3 straps in its middle
# M3 needs only V2 down to the rails, so the lanes' M4 and M6 tracks across the channels stay free.
# The straps are fed at the bands alone, so they take M3's widest width: one
# pair of 0.09 um let the rows in the middle of the 7/8 channel drop 100 mV.
set m3_width 0.378
set m3_spacing 0.2
set m3_pairs $::env(TOP_CHANNEL_STRAP_PAIRS)
foreach gap $gaps {
  lassign $gap x0 x1
  set pair_pitch [expr {2 * ($m3_width + $m3_spacing)}]
  set group [expr {$m3_pairs * $pair_pitch - $m3_spacing}]
  set offset [expr {($x0 + $x1) / 2.0 / $dbu - $group / 2 - [$core xMin] / double($dbu)}]
  add_pdn_stripe -grid top -layer M3 -width $m3_width -spacing $m3_spacing \
    -pitch [format %.3f $pair_pitch] -offset [format %.3f $offset] -number_of_straps $m3_pairs
}

# Cross each tile with M7 straps, which take its M6 strap pins and the band rails
set m7_width 0.544
set m7_spacing 1.6
set m7_per_tile $::env(TOP_M7_PAIRS_PER_TILE)
set m7_pitch [expr {[$tile_master getWidth] / $m7_per_tile}]
set m7_track [[[ord::get_db_tech] findLayer M7] getPitch]
set m7_pitch [expr {($m7_pitch / $m7_track) * $m7_track}]
foreach tile $tiles {
  set offset [expr {[[$tile getBBox] xMin] + ($m7_pitch - 2 * round($m7_width * $dbu) - round($m7_spacing * $dbu)) / 2 - [$core xMin]}]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [microns $m7_pitch] -offset [microns $offset] -number_of_straps $m7_per_tile
}

# Supply mesh on M8 and M9 under the bumps
# The straps take the layers' widest width at the spacing that it needs, a
# third of each layer for each rail, and every 16 um bump pad lies over two or
# three straps of its own rail. The tiles draw about 460 mW through this mesh.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Connect the layers
# The default cut arrays of V6 and V8 break the rule deck's cut spacing and the wires' rule of the
# GDS check, so those cuts are spread to 80 and 114 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 strap pins to the M7 straps
define_pdn_grid -macro -cells [$tile_master getName] -name tiles -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
