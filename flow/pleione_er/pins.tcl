# Pleione-ER top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]

# Places ports in a row along one die edge, cycling through the layers
proc place_row {ports edge start step layers} {
    global die_width die_height
    set position [expr {round($start / $step) * $step}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
    return $position
}

# Lists the bits of a bus, or the port itself if scalar
proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Lists one mesh side's ports, inputs first
proc mesh_ports {side} {
    concat [port_bits mesh_${side}_in_flit*] [port_bits mesh_${side}_in_valid] \
        [port_bits mesh_${side}_out_credit] [port_bits mesh_${side}_out_flit*] \
        [port_bits mesh_${side}_out_valid] [port_bits mesh_${side}_in_credit]
}

# Find the band from the partitions
set band_low [expr {[[[$block findInst u_core2] getBBox] yMax] / double($dbu)}]
set band_high [expr {[[[$block findInst u_core0] getBBox] yMin] / double($dbu)}]
set strip_high [expr {[[[$block findInst [get_full_name [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist" *]]] getBBox] yMin] / double($dbu)}]
set edge_step 1.26

# Place clk and rst_n in the strip on the ingress table's pin side
set next [place_row {clk rst_n} west [expr {($band_low + $strip_high) / 2}] 2.52 Metal3]

# Place the register port above them
set register_ports [concat reg_clk reg_rst_n reg_req reg_write [port_bits reg_addr*] \
    [port_bits reg_wdata*] reg_ack [port_bits reg_rdata*]]
set next [place_row $register_ports west [expr {$next + 5.0}] $edge_step Metal3]

# Place the west and east mesh ports mid-edge
set mesh_west [mesh_ports w]
set mesh_start [expr {$center_y - ([llength $mesh_west] - 1) * $edge_step / 2}]
if {$mesh_start < $next} {
    error "pins: the register port reaches [format %.2f $next] um, above the west mesh port at [format %.2f $mesh_start] um"
}
set next [place_row $mesh_west west $mesh_start $edge_step Metal3]
place_row [mesh_ports e] east $mesh_start $edge_step Metal3

# Place the test ports above the west mesh port
set test_ports [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
set next [place_row $test_ports west [expr {$next + 5.0}] $edge_step Metal3]
if {$next > $band_high} {
    error "pins: the west edge ports end at [format %.2f $next] um, beyond the band at [format %.2f $band_high] um"
}

# Place the north and south mesh ports mid-edge in the vertical channel
# Two vertical layers alternate, because one layer has too few tracks for
# 68 pins in 40 um.
set track 0.48
set mesh_north [mesh_ports n]
set mesh_start [expr {$center_x - ([llength $mesh_north] - 1) * $track / 2}]
place_row $mesh_north north $mesh_start $track {Metal2 Metal4}
place_row [mesh_ports s] south $mesh_start $track {Metal2 Metal4}

# Place each array port on the die edge over its partition pin
foreach core {0 1 2 3} {
    set partition [$block findInst u_core$core]
    set edge [expr {$core < 2 ? "north" : "south"}]
    foreach port [port_bits array${core}_*] {
        set inner [string map [list array${core}_ array_] $port]
        set iterm [$partition findITerm $inner]
        if {$iterm eq "NULL"} { error "pins: u_core$core has no pin $inner" }
        set layer Metal2
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin_layer [[$shape getTechLayer] getName]
                if {$pin_layer in {Metal2 Metal4}} { set layer $pin_layer }
            }
        }
        set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
        set y [expr {$edge eq "north" ? $die_height : 0}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}
