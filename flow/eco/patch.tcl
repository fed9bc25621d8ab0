# Functional patch on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT)/flow/eco/keep_start.tcl
source $::env(ECO_REPAIR_HOOK)
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Record every start cell, which stays where it is
write_start_cells $block $::env(RESULTS_DIR)/start_cells.txt
set start [read_start_cells $::env(RESULTS_DIR)/start_cells.txt]
remove_fillers

# Edits that flow/eco/patch.py wrote
set added {}
proc eco_add {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco patch: no cell $master"
  }
  lappend ::added [odb::dbInst_create $::block $cell $name]
}
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc eco_connect {inst pin net} {
  set cell [$::block findInst $inst]
  if {$cell eq "NULL"} {
    error "eco patch: no instance $inst"
  }
  set iterm [$cell findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
}
proc eco_connect_port {port net} {
  [$::block findBTerm $port] connect [eco_net $net]
}
proc eco_remove {inst} {
  set cell [$::block findInst $inst]
  if {$cell eq "NULL"} {
    error "eco patch: no instance $inst to remove"
  }
  odb::dbInst_destroy $cell
}
source $::env(ECO_EDITS)

# Remove nets left with no connection
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco patch: [llength $added] cells added, $dropped empty nets removed"

# Place each new cell at the middle of its placed neighbors, in rounds
# Wide nets (resets, scan enable, clocks) say nothing about where a cell belongs, so they are left out.
set core [$block getCoreArea]
set waiting $added
for {set round 0} {$round < 30 && [llength $waiting]} {incr round} {
  set next {}
  set placed {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor ne $inst && [$neighbor isPlaced]} {
          lassign [$neighbor getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      lappend placed [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      lappend next $inst
    }
  }
  foreach item $placed {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
foreach inst $waiting {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
puts "eco patch: new cells placed by their neighbors in $round rounds, [llength $waiting] at the core's middle"

# Legalize the new cells only
restore_start_cells $block $start "placement"

# Repair the new logic, start cells untouched
# Estimates at placement read about 1 ns better than the extracted route on the patch's paths, so setup is
# repaired with that much more margin than the flow's.
hold_start_cells $block $start 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "eco patch: placed, %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::eco_repair_options
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_repair_options
hold_start_cells $block $start 0
restore_start_cells $block $start "repair"
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "eco patch: repaired, %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $::env(RESULTS_DIR)/6_0_patched.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_0_patched.sdc
