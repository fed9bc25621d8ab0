# Close-up of a metal-only patch

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_lef $::env(VIEW_DIR)/core_router.lef
read_def $::env(CLOSEUP_DEF)

# Draw the cells' outlines and the supply straps, and mark the used spares in the first color and the rerouted
# nets in the second
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/Signal" visible false
foreach name $::env(CLOSEUP_CELLS) {
  select -type Inst -name $name -highlight 0
}
foreach name $::env(CLOSEUP_NETS) {
  select -type Net -name $name -highlight 1
}
save_image -area $::env(CLOSEUP_AREA) -width 1600 $::env(CLOSEUP_PICTURE)
puts "closeup: wrote $::env(CLOSEUP_PICTURE)"
exit
