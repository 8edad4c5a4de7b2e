# Placement room beside the many-input complex gates

# Give each 3-3 complex gate a site of room on each side
# The router twice left a short on the pins of an OA332x1 packed among buffers
# in the block logic at the middle of the north band. These gates bring six to
# nine inputs to M1 in a cell a few tracks wide, and the top has only a dozen.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(OA|AO)33[0-9]?x} [$master getName]]} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "Placement padding: [llength $padded_masters] complex gate masters"
