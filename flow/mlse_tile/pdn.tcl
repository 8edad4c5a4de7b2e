# Tile power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the M5 straps around a free middle column
# The clock trunk runs down the tile's centre on M5, so the two nearest
# strap pairs stand half a pitch to either side of it. A pitch of 2.7 um
# keeps the static drop on the M1 and M2 rails within the tile's 0.5 %; at
# 5.4 um the rails beyond the outer straps dropped 0.7 %.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set centre [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set m5_pitch 2.7
set m5_width 0.12
set m5_spacing 0.072
set pair_half [expr {$m5_width + $m5_spacing / 2}]
set m5_offset [expr {fmod($centre - $m5_pitch / 2 - $pair_half - $core_left + 20 * $m5_pitch, $m5_pitch)}]
puts [format "M5 straps: pitch %.2f um, offset %.3f um, centre column at %.3f um" $m5_pitch $m5_offset $centre]

# Build the grid
# The M6 straps run from edge to edge and are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
