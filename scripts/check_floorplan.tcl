# Core router floorplan and scan check

# Targets of the specification
set target_utilization 0.52
set utilization_window 0.02
set top_layer Metal5
set supply_pin_layer TopMetal1
set chain_count 4
set chain_limit 1000
set scan_clock clk

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Read the flow's settings, one "NAME: value" a line
set settings {}
set channel [open $::env(FLOORPLAN_SETTINGS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\w+):\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $channel
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_PLACE_HALO IO_PLACER_V} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "check_floorplan: FAIL setting $name is missing from $::env(FLOORPLAN_SETTINGS)"
    exit 1
  }
}

# Read the placed design
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}

# Routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
puts "check_floorplan: routing layers $min_layer to $max_layer"
if {$max_layer ne $top_layer} {
  fail "top routing layer is $max_layer, the specification allows $top_layer"
} elseif {$min_layer ni {Metal1 Metal2}} {
  fail "lowest routing layer is $min_layer"
} else {
  pass "signals route up to $top_layer"
}

# Utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f %%" \
  $cell_area $macro_area [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_window} {
  fail [format "utilization %.2f %% is outside %.0f +/- %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_window}]]
} else {
  pass [format "utilization %.2f %% within %.0f +/- %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_window}]]
}

# Macro column: order, orientation and pin edges
# IHP SRAM pins lie on the bottom edge in R0, so R0 faces them south and MX north.
set column {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match *512x64* $master] && [string match {*bank\[0\]*} $name]} {
    dict set column bank0 $inst
  } elseif {[string match *512x64* $master] && [string match {*bank\[1\]*} $name]} {
    dict set column bank1 $inst
  } elseif {[string match *256x64* $master]} {
    dict set column source $inst
  }
}
set expected {bank0 {R0 south} bank1 {MX north} source {R0 south}}
foreach role {bank0 bank1 source} {
  if {![dict exists $column $role]} {
    fail "no macro found for $role"
    continue
  }
  set inst [dict get $column $role]
  lassign [dict get $expected $role] orientation facing
  set box [$inst getBBox]
  puts [format "check_floorplan: %s is %s %s at (%.2f %.2f)" $role [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
  if {[$inst getOrient] ne $orientation} {
    fail "$role has orientation [$inst getOrient], its pins must face $facing ($orientation)"
  } else {
    pass "$role pins face $facing"
  }
  if {[$box xMin] != [$core xMin]} {
    fail "$role is not flush with the west edge of the core"
  }
}
if {[dict size $column] == 3} {
  set heights [lmap role {bank0 bank1 source} {[[dict get $column $role] getBBox] yMin}]
  if {!([lindex $heights 0] > [lindex $heights 1] && [lindex $heights 1] > [lindex $heights 2])} {
    fail "macro column is not bank 0, bank 1, source table from north to south"
  } else {
    pass "macro column runs bank 0, bank 1, source table from north to south"
  }
}

# Keep-outs round the macros
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
if {$halo_x <= 0 || $halo_y <= 0} {
  fail "macro halo is $halo_x x $halo_y um"
}
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x * $dbu}]
  set right [expr {[$box xMax] + $halo_x * $dbu}]
  set bottom [expr {[$box yMin] - $halo_y * $dbu}]
  set top [expr {[$box yMax] + $halo_y * $dbu}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: cell [$cell getName] lies inside the keep-out of [$inst getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the $halo_x x $halo_y um keep-outs of the macros"
} else {
  pass "no cell inside the $halo_x x $halo_y um keep-outs of [llength $macros] macros"
}

# Pins: sides and layers
set logic_left [$core xMin]
foreach inst $macros {
  set logic_left [expr {max($logic_left, [[$inst getBBox] xMax] + $halo_x * $dbu)}]
}
set pin_layer [dict get $settings IO_PLACER_V]
set misplaced 0
set signal_pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          incr misplaced
          puts "check_floorplan: supply pin $name on [[$box getTechLayer] getName], not $supply_pin_layer"
        }
      }
    }
    continue
  }
  incr signal_pins
  if {[llength $pins] != 1} {
    incr misplaced
    puts "check_floorplan: port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "east or west")}]
  set wanted [expr {[string match array_* $name] ? "north" : "south"}]
  if {$side ne $wanted || [$box xMin] < $logic_left} {
    incr misplaced
    puts [format "check_floorplan: port %s on the %s edge at x %.2f, wanted %s of the logic column (x >= %.2f)" \
      $name $side [um [$box xMin]] $wanted [um $logic_left]]
  } elseif {$layer ne $pin_layer || [[$box getTechLayer] getRoutingLevel] > $top_level} {
    incr misplaced
    puts "check_floorplan: port $name on $layer, wanted $pin_layer"
  }
}
if {$misplaced} {
  fail "$misplaced pins off their edge, layer or the logic column"
} else {
  pass "$signal_pins signal pins on $pin_layer, array pins north and the rest south of the logic column; supply pins on $supply_pin_layer"
}

# Follow a net through buffers to the pins it reaches
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $found
}

# Trace a clock pin back to its port through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
  }
  return "none"
}

# Scan chains
set scan_flops 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains_found 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains_found
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [reached $net]
    set next [lsearch -all -inline -exact -index 0 $loads SCD]
    set ports [lsearch -all -inline -exact -index 0 $loads port]
    if {[llength $next] == 1} {
      set last [lindex $next 0 1]
      incr length
      dict set domains [clock_source [$last findITerm CLK]] 1
      set net [[$last findITerm Q] getNet]
    } elseif {[llength $next] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
      set end "scan_out\[$chain\]"
      break
    } else {
      break
    }
  }
  incr chained $length
  set last_name [expr {$last eq "" ? "none" : [$last getName]}]
  puts "check_floorplan: chain $chain has $length flops on [dict keys $domains], ends on $last_name at [expr {$end eq "" ? "no scan output" : $end}]"
  if {$end eq ""} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  if {$length > $chain_limit} {
    fail "chain $chain has $length flops, over $chain_limit"
  }
  if {[dict size $domains] != 1 || [dict keys $domains] ne $scan_clock} {
    fail "chain $chain is clocked from [dict keys $domains], not $scan_clock alone"
  }
  if {[string match *first_stage* $last_name]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
}
if {$chains_found != $chain_count} {
  fail "$chains_found chains, the specification has $chain_count"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "$chains_found chains hold all $scan_flops scan flops, at most $chain_limit each"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
