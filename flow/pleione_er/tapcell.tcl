# Pleione-ER top rows

# Cut rows under the partitions and the ingress table
# A 5 um halo across keeps 30 um of rows in the vertical channel, and 2 um
# up and down keeps two rows in the 15 um margins for the array port buffers.
cut_rows -halo_width_x 5.0 -halo_width_y 2.0

# Remove the row pieces between the partitions and the west and east edges
# No top logic goes there, and their rails would reach no strap.
set block [ord::get_db_block]
set west_limit [[[$block findInst u_core0] getBBox] xMin]
set east_limit [[[$block findInst u_core1] getBBox] xMax]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_limit || [$box xMin] >= $east_limit} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows: removed $removed row pieces beside the partitions"

# Remove the outermost rows at the north and south edges
# The kit's cells draw rails, NWell and implants up to 0.4 um past their boundary, and the arrays abut these
# edges, so the outermost rows hold no cell. Without the rows the grid draws no rail or via stack there either.
set south [[$block getCoreArea] yMax]
set north [[$block getCoreArea] yMin]
foreach row [$block getRows] {
    set south [expr {min($south, [[$row getBBox] yMin])}]
    set north [expr {max($north, [[$row getBBox] yMax])}]
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $south || [$box yMax] == $north} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows: removed $removed row pieces on the outermost rows"
