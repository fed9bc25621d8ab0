# Core router macro column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

# Find the memories by master
proc instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
set tag_banks [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set source_tables [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $tag_banks] != 2 || [llength $source_tables] != 1} {
  error "macro column: expected two tag banks and one source table, found {$tag_banks} and {$source_tables}"
}

# Tell the banks apart
# Bank 0 holds the even buckets; its instance carries the bank index 0 of the RTL's generate loop.
set plain_names [lmap name $tag_banks {string map {\\ ""} $name}]
set bank0 [lindex $tag_banks [lsearch -glob $plain_names {*bank\[0\]*}]]
set bank1 [lindex $tag_banks [lsearch -glob $plain_names {*bank\[1\]*}]]
if {$bank0 eq "" || $bank1 eq ""} {
  error "macro column: cannot tell bank 0 from bank 1 in {$tag_banks}"
}
set source_table [lindex $source_tables 0]

# Size the two bands
# The tag band takes a share of the height that the macros leave; the link band along the south edge gets the rest.
set bank_height [expr {[[[$block findInst $bank0] getMaster] getHeight] / double($dbu)}]
set source_height [expr {[[[$block findInst $source_table] getMaster] getHeight] / double($dbu)}]
# Keep one row between bank 1 and the source table. The memories carry Metal2 edge shapes 25 nm inside their
# outlines, so abutted memories stand 50 nm apart on Metal2 and break rule M2.b in the merged GDS.
set memory_gap $row_height
set free_height [expr {$core_top - $core_bottom - 2 * $bank_height - $source_height - $memory_gap}]
set tag_band [expr {round($free_height * $::env(TAG_BAND_SHARE) / $row_height) * $row_height}]
set link_band [expr {$free_height - $tag_band}]
puts [format "macro column: tag band %.2f um, link band %.2f um" $tag_band $link_band]

# Place from north to south against the west edge
# IHP SRAM pins all lie on the bottom edge in R0, so MX turns them to face north.
set bank0_bottom [expr {$core_top - $bank_height}]
set bank1_bottom [expr {$bank0_bottom - $tag_band - $bank_height}]
set source_bottom [expr {$bank1_bottom - $memory_gap - $source_height}]
place_macro -macro_name $bank0 -location [list $core_left $bank0_bottom] -orientation R0 -exact
place_macro -macro_name $bank1 -location [list $core_left $bank1_bottom] -orientation MX -exact
place_macro -macro_name $source_table -location [list $core_left $source_bottom] -orientation R0 -exact

# Freeze the column
foreach name [list $bank0 $bank1 $source_table] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro column: %s %s at (%.2f %.2f) to (%.2f %.2f)" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
