# Pleione-ER top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_lef $::env(VIEW_DIR)/core_router.lef
read_def $::env(PLACED_DEF)

# Draw signal wires only where asked
gui::set_display_controls "Nets/Signal" visible [info exists ::env(PICTURE_SIGNALS)]
# Highlight cells by name where asked, one color a pattern
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set group 0
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
}
save_image -width 2000 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
