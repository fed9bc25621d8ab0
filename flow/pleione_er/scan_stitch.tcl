# Pleione-ER top scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 1000

# Chains 16 to 19 shift on clk and chain 20 on reg_clk
# Chains 0 to 15 pass through the partitions and are wired in the RTL.
set chain_clocks {16 clk 17 clk 18 clk 19 clk 20 reg_clk}

# Sort the top's scan flops by clock
set domains {}
foreach {chain clock} $chain_clocks { dict set domains $clock {} }
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clocks [lsort -unique [lmap clock [get_property [sta::find_pin $name/CLK] clocks] {get_name $clock}]]
    if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
        error "scan stitch: $name is clocked by '$clocks', not by one chain clock"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clocks [list $inst $x $y]
}

# Order each domain's flops into its chains
# A domain is cut into slabs from west to east, one chain each, and a chain
# snakes through 20 um rows inside its slab.
set row_height [expr {20 * $dbu}]
set chains {}
dict for {clock flops} $domains {
    set domain_chains {}
    foreach {chain chain_clock} $chain_clocks {
        if {$chain_clock eq $clock} { lappend domain_chains $chain }
    }
    set per_chain [expr {([llength $flops] + [llength $domain_chains] - 1) / [llength $domain_chains]}]
    puts "scan stitch: [llength $flops] flops on $clock in chains $domain_chains, at most $per_chain each"
    if {$per_chain > $chain_limit} {
        error "scan stitch: $per_chain flops a chain on $clock exceed the limit of $chain_limit"
    }
    set by_x [lsort -integer -index 1 $flops]
    set slab_index 0
    foreach chain $domain_chains {
        set slab [lrange $by_x [expr {$slab_index * $per_chain}] [expr {($slab_index + 1) * $per_chain - 1}]]
        set keyed {}
        foreach flop $slab {
            lassign $flop inst x y
            set row [expr {$y / $row_height}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        dict set chains $chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
        incr slab_index
    }
}

# Put each synchronizer's first stage directly ahead of its second stage
# A first stage must feed its second stage and nothing else, and a chain that goes on from it to another flop
# makes that flop a second load in the shift mode.
foreach first [lsearch -all -inline -glob [lmap inst [concat {*}[dict values $chains]] {$inst getName}] *first_stage*] {
    set first_inst [$block findInst $first]
    set second_inst ""
    foreach iterm [[[$first_inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            set second_inst [$iterm getInst]
        }
    }
    if {$second_inst eq ""} { error "scan stitch: $first drives no scan flop's D" }
    dict for {chain flops} $chains {
        set index [lsearch -exact $flops $first_inst]
        if {$index >= 0} { dict set chains $chain [lreplace $flops $index $index] }
    }
    dict for {chain flops} $chains {
        set index [lsearch -exact $flops $second_inst]
        if {$index >= 0} {
            dict set chains $chain [linsert $flops $index $first_inst]
            puts "scan stitch: $first placed ahead of [$second_inst getName] in chain $chain"
        }
    }
}

# Keep synchronizer first stages off the chain ends
dict for {chain flops} $chains {
    set names [lmap inst $flops {$inst getName}]
    if {![string match *first_stage* [lindex $names end]]} continue
    set last [lindex [lsearch -all -not -glob $names *first_stage*] end]
    set moved [lindex $flops $last]
    dict set chains $chain [concat [lreplace $flops $last $last] [list $moved]]
    puts "scan stitch: chain $chain now ends on [$moved getName]"
}

# Returns the net on a port, making one if it has none
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan stitch: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Removes the buffers and ties that drove only a scan output
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength $drivers] != 1} return
        set driver [[lindex $drivers 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

# Stitch each chain from its scan input to its scan output
dict for {chain flops} $chains {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $net
        }
    }

    # Replace the RTL's constant on the scan output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        remove_dead_drivers $old_net
    }
    $port connect $net

    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts [format "scan stitch: chain %d has %d flops, from %s to %s" $chain [llength $flops] \
        [$first getName] [$last getName]]
    if {[string match *first_stage* [$last getName]]} {
        error "scan stitch: chain $chain ends on a synchronizer's first stage"
    }
}

# Buffer the stitched scan ports
# The flow buffers ports before global placement, when these ports had no loads yet, so each gets its buffer
# here, beside the port. An input keeps its net and hands its loads to the buffer, an output gets a new net.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
foreach {chain clock} $chain_clocks {
    foreach {direction name} [list in "scan_in\[$chain\]" out "scan_out\[$chain\]"] {
        set port [$block findBTerm $name]
        set port_net [$port getNet]
        set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_buffer_$chain"]
        if {$direction eq "in"} {
            set inner_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
            foreach iterm [$port_net getITerms] { $iterm connect $inner_net }
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm X] connect $inner_net
        } else {
            $port disconnect
            set outer_net [odb::dbNet_create $block "scan_out_port_$chain"]
            $port connect $outer_net
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm X] connect $outer_net
        }
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    puts "scan stitch: buffered scan_in\[$chain\] and scan_out\[$chain\]"
}
