# Pleione-ER top grid at the edges

# End the TopMetal1 straps inside the outline
# An array abuts the north and south edges. With the outermost rows gone the grid ends each strap at its last
# via, well inside, and any end within 1 um of those edges is cut back to the TopMetal1 pad of its last via.
set block [ord::get_db_block]
set die [$block getDieArea]
set keep [expr {[$block getDbUnitsPerMicron] * 1}]
set south [expr {[$die yMin] + $keep}]
set north [expr {[$die yMax] - $keep}]
set cut_straps 0
foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    foreach swire $swires {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
            if {[$sbox yMin] >= $south && [$sbox yMax] <= $north} continue
            set low [$sbox yMax]
            set high [$sbox yMin]
            foreach via [$swire getWires] {
                if {![$via isVia] || [$via xMax] <= [$sbox xMin] || [$via xMin] >= [$sbox xMax]} continue
                if {[$via yMax] <= [$sbox yMin] || [$via yMin] >= [$sbox yMax]} continue
                foreach shape [$via getViaBoxes] {
                    if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
                    set low [expr {min($low, [$shape yMin])}]
                    set high [expr {max($high, [$shape yMax])}]
                }
            }
            if {$low >= $high} {
                error "pdn edges: TopMetal1 strap at x [$sbox xMin] has no via to the grid"
            }
            set low [expr {[$sbox yMin] < $south ? $low : [$sbox yMin]}]
            set high [expr {[$sbox yMax] > $north ? $high : [$sbox yMax]}]
            if {$low < $south || $high > $north} {
                error "pdn edges: TopMetal1 strap at x [$sbox xMin] has a via within 1 um of the edge"
            }
            set layer [$sbox getTechLayer]
            set x1 [$sbox xMin]
            set x2 [$sbox xMax]
            set type [$sbox getWireShapeType]
            set direction [$sbox getDirection]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $layer $x1 $low $x2 $high $type $direction
            incr cut_straps
        }
    }
}
puts "pdn edges: cut $cut_straps TopMetal1 strap ends back to their last via"

# Check that no supply shape but the edge pins passes the outline
set past 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMin] < [$die xMin] || [$sbox yMin] < [$die yMin] || [$sbox xMax] > [$die xMax] ||
                [$sbox yMax] > [$die yMax]} {
                incr past
            }
        }
    }
}
if {$past > 0} {
    error "pdn edges: $past supply shapes pass the outline"
}
