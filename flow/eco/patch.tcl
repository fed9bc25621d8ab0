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
proc eco_disconnect {inst pin} {
  [[$::block findInst $inst] findITerm $pin] disconnect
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
proc neighbor_middle {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  set clock_buffer [string match eco_clkleaf* [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {!$clock_buffer && ([$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24)} {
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
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set core [$block getCoreArea]
set waiting $added
for {set round 0} {$round < 30 && [llength $waiting]} {incr round} {
  set next {}
  set placed {}
  foreach inst $waiting {
    set middle [neighbor_middle $inst]
    if {[llength $middle]} {
      lappend placed [list $inst {*}$middle]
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

# Pull chains of new cells together between their start neighbors
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set middle [neighbor_middle $inst]
    if {[llength $middle]} {
      $inst setLocation {*}$middle
    }
  }
}
puts "eco patch: new cells placed by their neighbors in $round rounds and 8 passes, [llength $waiting] at the core's middle"

# Hang the new registers on leaf buffers of their own
# patch.py put each new register on a leaf of its gate's tree. The leaves keep their own sinks: the new
# registers of one tree are taken in order of x, eight at a time, each group on a new leaf buffer of the leaf's
# cell at the group's middle, fed from the net above the tree's leaves that has the fewest loads and is nearest.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc leaf_parents {gate_net} {
  set parents {}
  set frontier [list $gate_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "" } {
          set inst [$iterm getInst]
          set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
          if {$output eq "" || ![string match sg13g2_*buf* [[$inst getMaster] getName]] && ![string match sg13g2_inv* [[$inst getMaster] getName]]} {
            continue
          }
          set below [$output getNet]
          if {$below eq "NULL"} continue
          set drives_leaf 0
          foreach sink [$below getITerms] {
            if {[[$sink getMTerm] getName] eq "CLK"} {
              set drives_leaf 1
              break
            }
          }
          if {$drives_leaf} {
            dict set parents [$net getName] $net
          } else {
            lappend next $below
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $parents]
}
set new_registers [lmap inst $added {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set trees {}
foreach flop $new_registers {
  set leaf [[$flop findITerm CLK] getNet]
  set leaf_buffer [[driver_of $leaf] getInst]
  set net $leaf
  for {set level 0} {$level < 40} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco patch: the clock of [$flop getName] comes from no clock gate"
    }
    set cell [$driver getInst]
    if {[string match *gcp* [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  dict lappend trees [list [$net getName] [[$leaf_buffer getMaster] getName] [[[driver_of $leaf] getMTerm] getName]] $flop
}
set leaf_count 0
dict for {key flops} $trees {
  lassign $key gate_net_name master output_pin
  set parents [leaf_parents [$block findNet $gate_net_name]]
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set group [lrange $flops $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best {}
    foreach parent $parents {
      set loads [expr {[$parent getITermCount] - 1}]
      if {$loads >= 8} continue
      lassign [[[driver_of $parent] getInst] getLocation] px py
      set cost [expr {$loads * 1000000 + abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $parent]
      }
    }
    if {$best eq ""} {
      error "eco patch: no net of the tree at $gate_net_name has room for a new leaf"
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] [format "eco_clkleaf_%d" $leaf_count]]
    lappend added $buffer
    set leaf_net [odb::dbNet_create $block [format "eco_clkleaf_%d_net" $leaf_count]]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm $output_pin] connect $leaf_net
    foreach flop $group {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $leaf_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco patch: leaf eco_clkleaf_$leaf_count under [[lindex $best 1] getName] for [llength $group] new registers"
    incr leaf_count
  }
}

# Legalize the new cells only
restore_start_cells $block $start "placement"

# Repair the new logic, start cells untouched
# Estimates at placement read about 1 ns better than the extracted route on the patch's paths, so setup is
# repaired with that much more margin than the flow's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "eco patch: placed, %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
# Legalizing around the start cells can move a new cell some rows away, so the repair runs a second time
# on the legal placement.
foreach pass {1 2} {
  hold_start_cells $block $start 1
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::eco_repair_options
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_repair_options
  hold_start_cells $block $start 0
  restore_start_cells $block $start "repair pass $pass"
}
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "eco patch: repaired, %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $::env(RESULTS_DIR)/6_0_patched.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_0_patched.sdc
