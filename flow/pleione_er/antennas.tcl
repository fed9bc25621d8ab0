# Pleione-ER top antenna diodes

# The flow sources this hook inside a proc, so the names that add_diode reads are global.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$::diode_master eq "NULL"} {
    error "antennas: sg13g2_antennanp is not in the libraries"
}

# Adds one diode on a net at a point, for detailed placement to legalize
proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "antenna_diode_[incr ::diode_count]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

# Protect the nets across the partition edges and the top's inputs
# The partition abstract carries no antenna data, so a long top wire can break the rule at a gate inside a
# partition, or at a top gate that a partition drives, while the top's own check passes. A diode beside each
# partition input and beside each gate behind a partition output or an input port protects these nets.
set ::diode_count 0
set counts {partition_inputs 0 partition_loads 0 port_loads 0}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue

    set driven_from_outside 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "core_router"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xCenter] [$box yCenter]
            dict incr counts partition_inputs
        } elseif {[$iterm isOutputSignal]} {
            set driven_from_outside partition_loads
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { set driven_from_outside port_loads }
    }
    if {$driven_from_outside eq 0} continue

    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
        lassign [$inst getLocation] x y
        add_diode $net $x $y
        dict incr counts $driven_from_outside
    }
}
puts [format "antennas: %d diodes, %d beside partition inputs, %d beside gates that partitions drive, %d beside gates that input ports drive" \
    $::diode_count [dict get $counts partition_inputs] [dict get $counts partition_loads] [dict get $counts port_loads]]

# Legalize and connect the diodes
detailed_placement
check_placement -verbose
global_connect
