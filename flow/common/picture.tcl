# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the supply straps, without signal wires
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
save_image -width 1600 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
