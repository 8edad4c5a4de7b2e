# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, blocks and pins, without wires or fill
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/* Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
