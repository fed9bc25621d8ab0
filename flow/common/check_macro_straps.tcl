# Macro supply strap check

read_db $::env(STRAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the Metal4 to Metal5 vias of each supply net
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set strap_vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [via_layers $box] eq {Metal4 Metal5}} {
        dict lappend strap_vias [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
  }
}

# Remove the vias over one macro when asked, to show that the check fails
if {[info exists ::env(STRAP_REMOVE_ONE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set victim [$inst getBBox]
      break
    }
  }
  set removed 0
  dict for {name vias} $strap_vias {
    set kept {}
    foreach via $vias {
      lassign $via x0 y0 x1 y1
      if {$x0 >= [$victim xMin] && $x1 <= [$victim xMax] && $y0 >= [$victim yMin] && $y1 <= [$victim yMax]} {
        incr removed
      } else {
        lappend kept $via
      }
    }
    dict set strap_vias $name $kept
  }
  puts "macro straps: removed $removed vias over [$inst getName] for the negative test"
}

# Find a via on every Metal4 shape of every macro supply pin
set failures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "macro straps: FAIL [$inst getName]/[$mterm getName] is on no net"
      incr failures
      continue
    }
    set vias [expr {[dict exists $strap_vias [$net getName]] ? [dict get $strap_vias [$net getName]] : {}}]
    set shapes 0
    set bare 0
    set via_count 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        incr shapes
        set hits 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            incr hits
          }
        }
        incr via_count $hits
        if {$hits == 0} {
          incr bare
        }
      }
    }
    set label "[$inst getName]/[$mterm getName] on [$net getName]"
    if {$shapes == 0} {
      puts "macro straps: FAIL $label has no Metal4 shape"
      incr failures
    } elseif {$bare > 0} {
      puts "macro straps: FAIL $label has $bare of $shapes Metal4 shapes without a Metal5 strap via"
      incr failures
    } else {
      puts "macro straps: $label, $shapes Metal4 shapes, $via_count Metal5 strap vias"
    }
  }
}

# Report the result
if {$failures > 0} {
  puts "macro straps: FAIL $failures supply pins are not fully strapped"
  exit 1
}
puts "macro straps: every Metal4 supply shape of every macro has a Metal5 strap via"
