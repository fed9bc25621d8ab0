# Pleione-ER top outline

# Read the partition's size from its abstract
lassign $argv lef_file
set stream [open $lef_file]
set text [read $stream]
close $stream
if {![regexp {MACRO\s+core_router\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    puts stderr "outline: no SIZE of core_router in $lef_file"
    exit 1
}

# Derive the die from two partitions across and the cross between them
# The vertical channel is the 40 um limit, the band holds the ingress table
# (336.46 um) with its keep-out and the logic strip, and 15 um at each die
# edge takes the array port buffers.
set channel 40.0
set band 420.0
set edge_margin 15.0
set die_width [expr {2 * $width + $channel + 2 * $edge_margin}]
set die_height [expr {2 * $height + $band + 2 * $edge_margin}]

puts "# partition $width x $height um, channel $channel um, band $band um"
puts [format "# die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
