# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, blocks and pins, without fill, and signal and clock wires only if asked
set hidden {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Names}
if {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)} {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
