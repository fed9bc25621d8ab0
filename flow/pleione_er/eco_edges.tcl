# Pleione-ER edge ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_0_start.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Report slack at both corners
proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s setup %.3f hold %.3f" $stage $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# Find the edge zones from the rows
# The kit's cells draw rails, NWell and implants past their boundary, so no cell may stand in a row that
# lies on the outline. The north and south zones are the outermost rows, the west zone the first site of
# every row that starts on the west edge. Rows end 0.40 um short of the east edge, which the cells' reach
# of 0.24 um clears.
set row_height 0
set site_width 0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    break
}
set zones [list \
    south [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $row_height}]] \
    north [list [$core xMin] [expr {[$core yMax] - $row_height}] [$core xMax] [$core yMax]]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] >= [$core yMin] + $row_height \
            && [$box yMax] <= [$core yMax] - $row_height} {
        lappend zones west [list [$box xMin] [$box yMin] [expr {[$box xMin] + $site_width}] [$box yMax]]
    }
}
foreach {edge box} $zones {
    dict incr zone_count $edge
}
puts "eco: zones [dict get $zone_count north] north, [dict get $zone_count south] south, [dict get $zone_count west] west"

proc in_zone {box} {
    foreach {edge zone} $::zones {
        lassign $zone x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return $edge
        }
    }
    return ""
}

# Keep the zones free of cells
# Hard placement blockages keep later legalization and fill out of them.
foreach {edge zone} $zones {
    odb::dbBlockage_create $block {*}$zone
}

# List the TopMetal2 supply pins, which the chip grid lands on
proc supply_pin_shapes {} {
    set shapes {}
    foreach net_name {VDD VSS} {
        foreach term [[[ord::get_db_block] findNet $net_name] getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                        lappend shapes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    lsort $shapes
}
set start_supply_pins [supply_pin_shapes]

report_slack "release 1.0 extracted"
remove_fillers
global_route -start_incremental

# Move the cells out of the zones
# Every other cell is locked, so legalization moves only these, to the nearest free sites inside.
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set edge [in_zone [$inst getBBox]]
    if {$edge eq ""} {
        $inst setPlacementStatus LOCKED
        continue
    }
    lassign [$inst getLocation] x y
    switch $edge {
        south { set y [expr {$y + $row_height}] }
        north { set y [expr {$y - $row_height}] }
        west  { set x [expr {$x + $site_width}] }
    }
    $inst setLocation $x $y
    lappend moved $inst
    dict incr moved_count "$edge [[$inst getMaster] getName]"
}
dict for {key count} $moved_count {
    puts "eco: moving $count $key"
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $moved {
    if {[in_zone [$inst getBBox]] ne ""} {
        error "eco: [$inst getName] is still in an edge zone"
    }
}
check_placement -verbose

# Reroute the nets of the moved cells
set rerouted {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: rerouting [dict size $rerouted] nets of [llength $moved] moved cells"

# Cut the supply grid back inside the outline
# The rail on each outermost row edge now feeds no cell, so it goes with its via stacks and their Metal5
# patches. The TopMetal1 strap ends then stop at the pad of the next via inward, which keeps every strap on
# the rails that it fed before.
set removed_rails 0
set removed_vias 0
set removed_patches 0
set cut_straps 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set rail_lines {}
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "FOLLOWPIN"} continue
            set center [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$center == [$core yMin] || $center == [$core yMax]} {
                lappend rail_lines $center
                odb::dbSBox_destroy $sbox
                incr removed_rails
            }
        }
        foreach sbox [$swire getWires] {
            set center [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$center ni $rail_lines} continue
            if {[$sbox isVia]} {
                odb::dbSBox_destroy $sbox
                incr removed_vias
            } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
                odb::dbSBox_destroy $sbox
                incr removed_patches
            }
        }
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
            if {[$sbox yMin] >= [$die yMin] && [$sbox yMax] <= [$die yMax]} continue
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
                error "eco: TopMetal1 strap at x [microns [$sbox xMin]] keeps no via to the grid"
            }
            set low [expr {[$sbox yMin] < [$die yMin] ? $low : [$sbox yMin]}]
            set high [expr {[$sbox yMax] > [$die yMax] ? $high : [$sbox yMax]}]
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

# Remove the rail-end pin shapes of the removed rails
# Each supply port is one pin that also holds the TopMetal2 straps, so only these shapes go.
set removed_pins 0
set supply_pin_shapes 0
foreach net_name {VDD VSS} {
    foreach term [[$block findNet $net_name] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[[$box getTechLayer] getName] eq "Metal1" && $center in [list [$core yMin] [$core yMax]]} {
                    odb::dbBox_destroy $box
                    incr removed_pins
                }
            }
            incr supply_pin_shapes [llength [$pin getBoxes]]
        }
    }
}
if {$removed_pins != $removed_rails} {
    error "eco: removed $removed_pins rail-end pin shapes for $removed_rails rails"
}
puts "eco: supply ports keep $supply_pin_shapes pin shapes"
puts "eco: removed $removed_rails rails with $removed_pins rail-end pins, $removed_vias vias and $removed_patches Metal5 patches, cut $cut_straps TopMetal1 straps"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas] > 0} {
    error "eco: antenna violations remain after $rounds rounds of repair"
}
set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
    error "eco: $violations routing violations remain"
}
puts "eco: routed with no violations after $rounds rounds of antenna repair"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
set stray_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [in_zone [$inst getBBox]] ne ""} {
        odb::dbInst_destroy $inst
        incr stray_fill
    }
}
puts "eco: removed $stray_fill fill cells from the zones"
check_placement -verbose
global_connect

# Check that no cell stands in a zone
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[in_zone [$inst getBBox]] ne ""} {
        error "eco: [$inst getName] stands in an edge zone"
    }
}

# Check that the TopMetal2 supply pins have not moved
if {[supply_pin_shapes] ne $start_supply_pins} {
    error "eco: the TopMetal2 supply pins differ from release 1.0"
}
puts "eco: [llength $start_supply_pins] TopMetal2 supply pin shapes as in release 1.0"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
