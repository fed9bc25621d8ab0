# Pleione-ER top picture with marked cells
# Selection works in the GUI alone, so this script runs under -gui and exits itself.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_lef $::env(VIEW_DIR)/core_router.lef
read_def $::env(PLACED_DEF)

# Draw cell outlines alone, so that the marked cells stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Mark cells by name, one color a pattern
set group 0
foreach pattern $::env(PICTURE_HIGHLIGHT) {
  select -type Inst -name $pattern -highlight $group
  incr group
}

# Save the area given in um, the whole die by default
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
file delete $::env(PICTURE)
save_image -area $area -width 2000 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "picture: FAIL no image was written"
  exit 1
}
puts "picture: wrote $::env(PICTURE)"
exit
