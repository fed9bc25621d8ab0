# Pleione-ER top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Find the partitions and the ingress table
set partitions [lsort [lmap cell [get_cells -filter "ref_name == core_router" *] {get_full_name $cell}]]
if {$partitions ne {u_core0 u_core1 u_core2 u_core3}} {
    error "floorplan: expected partitions u_core0 to u_core3, found '$partitions'"
}
set ingress_cells [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist" *]
if {[llength $ingress_cells] != 1} {
    error "floorplan: expected one ingress table, found [llength $ingress_cells]"
}
set ingress [$block findInst [get_full_name $ingress_cells]]

# Derive the cross from the die and the partition outline
set partition_master [[ord::get_db] findMaster core_router]
set width [microns [$partition_master getWidth]]
set height [microns [$partition_master getHeight]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set edge_margin 15.0
set channel [expr {$die_width - 2 * $width - 2 * $edge_margin}]
set band [expr {$die_height - 2 * $height - 2 * $edge_margin}]
set center_x [expr {$die_width / 2}]
puts [format "floorplan: die %.2f x %.2f um, partition %.2f x %.2f um, channel %.2f um, band %.2f um" \
    $die_width $die_height $width $height $channel $band]
if {$channel <= 0 || $channel > 40.0} {
    error "floorplan: the vertical channel must be at most 40 um wide, it is $channel um"
}

# Place the partitions with every link corner toward the center
set columns [list $edge_margin [expr {$edge_margin + $width + $channel}]]
set rows [list $edge_margin [expr {$edge_margin + $height + $band}]]
foreach {name column row orientation} {
    u_core0 0 1 R0
    u_core1 1 1 MY
    u_core2 0 0 MX
    u_core3 1 0 R180
} {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %s %s at (%.2f, %.2f)" $name $orientation $x $y]
}

# Find the west end of u_core0's south-edge pins
set core0 [$block findInst u_core0]
set core0_box [$core0 getBBox]
set link_west [microns [$core0_box xMax]]
foreach iterm [$core0 getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] - [$core0_box yMin] < 2 * $dbu} {
        set link_west [expr {min($link_west, [microns [$pin_box xMin]])}]
    }
}

# Turn the ingress table so that its pins face south
set ingress_master [$ingress getMaster]
set pin_y 0
set pin_count 0
foreach mterm [$ingress_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_y [expr {$pin_y + [[$mterm getBBox] yMin]}]
    incr pin_count
}
set pins_at_bottom [expr {$pin_y / $pin_count < [$ingress_master getHeight] / 2}]
set ingress_orientation [expr {$pins_at_bottom ? "R0" : "MX"}]

# Place the ingress table at the top of the band, west of the link pins
# Its east edge stays 20 um west of u_core0's south-edge pins so that they
# open onto the center logic rather than onto the macro.
set ingress_width [microns [$ingress_master getWidth]]
set ingress_height [microns [$ingress_master getHeight]]
set ingress_gap 5.0
set ingress_east [expr {min($link_west, $center_x - $channel / 2) - 20.0}]
set ingress_x [expr {round(($ingress_east - $ingress_width) / 0.48) * 0.48}]
set ingress_y [expr {[lindex $rows 1] - $ingress_gap - $ingress_height}]
place_macro -macro_name [$ingress getName] -location [list $ingress_x $ingress_y] \
    -orientation $ingress_orientation -exact
set strip [expr {$band - $ingress_gap - $ingress_height}]
puts [format "floorplan: ingress table %s at (%.2f, %.2f), %.2f um west of the center, strip %.2f um" \
    $ingress_orientation $ingress_x $ingress_y [expr {$center_x - $ingress_x - $ingress_width}] $strip]

# Keep the partitions and the sides beside them free of top logic
# The north and south margins stay open for the array port buffers.
foreach {name column row} {u_core0 0 1 u_core1 1 1 u_core2 0 0 u_core3 1 0} {
    set box [[$block findInst $name] getBBox]
    set x_low [$box xMin]
    set x_high [$box xMax]
    if {$column == 0} { set x_low [$die xMin] } else { set x_high [$die xMax] }
    odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]
}

# Keep general logic out of the vertical channel
# The placer otherwise spreads the south mesh input buffer into the channel and global routing overflows there.
# A soft keep-out still lets repair put the mesh links' repeaters in the channel's rows.
foreach {west east side} {u_core0 u_core1 north u_core2 u_core3 south} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set channel_keepout [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $channel_keepout setSoft
    puts [format "floorplan: soft keep-out over the %s channel, %.2f um wide" $side \
        [microns [expr {[$east_box xMin] - [$west_box xMax]}]]]
}

# Keep general logic off the ingress table's pin side
# The soft keep-out leaves the rows next to the pins to the capture
# registers' hold buffers that repair adds later.
set ingress_box [$ingress getBBox]
set keepout [expr {round(10.0 * $dbu)}]
set pin_keepout [odb::dbBlockage_create $block [expr {[$ingress_box xMin] - $keepout}] \
    [expr {[$ingress_box yMin] - $keepout}] [expr {[$ingress_box xMax] + $keepout}] [$ingress_box yMin]]
$pin_keepout setSoft

# Keep the first site of every row free at the west edge
# The kit's cells draw NWell and implants past their boundary, so a cell on the outline would put shapes past
# it. A hard keep-out one site wide holds placement, repair, legalization and fill off it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
odb::dbBlockage_create $block [$die xMin] [$core yMin] [expr {[$die xMin] + $site_width}] [$core yMax]
puts [format "floorplan: hard keep-out over the first %.2f um of the rows at the west edge" [microns $site_width]]
