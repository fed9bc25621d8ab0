# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the supply straps, and signal wires only where asked
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible [info exists ::env(PICTURE_SIGNALS)]
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
save_image -width 1600 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
