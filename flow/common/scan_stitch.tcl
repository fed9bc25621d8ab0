# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set scan_clock $::env(SCAN_CLOCK)

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops in $chain_count chains of at most $chain_limit"
if {$flop_count == 0} {
  error "scan stitch: no scan flops"
}
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$per_chain > $chain_limit} {
  error "scan stitch: $per_chain flops a chain exceed the limit of $chain_limit"
}

# Check that one clock reaches every flop
set foreign {}
foreach flop $flops {
  set pin [get_pins -of_objects [get_cells [[lindex $flop 0] getName]] -filter "name == CLK"]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$clocks ne [list $scan_clock]} {
    lappend foreign "[[lindex $flop 0] getName] ($clocks)"
  }
}
if {[llength $foreign]} {
  error "scan stitch: [llength $foreign] flops not on $scan_clock alone, such as [lindex $foreign 0]"
}

# Order the flops
# Cut the die into slabs from south to north with one chain each, then snake through bands of 20 um inside a slab.
set band [expr {20 * $dbu}]
set by_height [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slab [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $slab {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  lappend chains [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Keep synchronizer first stages off the chain ends
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [lmap inst [lindex $chains $chain] {$inst getName}]
  if {![string match *first_stage* [lindex $names end]]} {
    continue
  }
  set last [lindex [lsearch -all -not -glob $names *first_stage*] end]
  set moved [lindex $chains $chain $last]
  lset chains $chain [concat [lreplace [lindex $chains $chain] $last $last] [list $moved]]
  puts "scan stitch: chain $chain now ends on [$moved getName], not on a synchronizer"
}

# Give a port a net of its own
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Remove the drivers left without loads behind a scan output
proc sweep_driver {net} {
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
    if {$loads || [llength $drivers] != 1} {
      return
    }
    set driver [[lindex $drivers 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan stitch: removed [[$driver getMaster] getName] [$driver getName] that drove only a scan output"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# Stitch each chain from its scan input to its scan output
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    sweep_driver $old_net
  }
  $port connect $net
  set first [lindex $chains $chain 0]
  set last [lindex $chains $chain end]
  puts [format "scan stitch: chain %d has %d flops, from %s to %s" $chain [llength [lindex $chains $chain]] \
    [$first getName] [$last getName]]
}
