# Spare layout from the spliced DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_IN_DEF)
set block [ord::get_db_block]

# Keep the spares and their tie nets out of any later repair
set spares 0
foreach inst [$block getInsts] {
  if {[string match "spare_c*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match "spare_c*_tielo" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $spares cells kept as they are"

# Fill again and join every supply pin
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(SPARE_OUT_DB)
