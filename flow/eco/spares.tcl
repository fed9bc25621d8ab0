# Spare cell groups

source $::env(SCRIPTS_DIR)/load.tcl

# Settings come from the environment, with the partition's values as defaults
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Load the routed database
# SPARE_INPUT and SPARE_SDC name the database and constraints in the flow variant's results folder, and
# SPARE_OUTPUT the database that this stage writes there.
set input [setting SPARE_INPUT 6_0_start.odb]
set output [setting SPARE_OUTPUT 6_0_spares.odb]
load_design $input [setting SPARE_SDC 6_0_start.sdc]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# Name the groups and the rules that place them
# SPARE_PREFIX starts every spare instance and net name. SPARE_DISTANCE (um) bounds the Manhattan distance from
# the center of every standard cell to the center of its nearest group. Groups are planned on a staggered grid
# whose points lie 2 x SPARE_PITCH apart across and SPARE_PITCH apart up, every other row shifted by SPARE_PITCH,
# starting at SPARE_ORIGIN (x y in um, default the core's lower left corner). Such a grid leaves no point of the
# core farther than SPARE_PITCH from a grid point, so the pitch is kept below the distance to leave room for the
# legalizer's moves.
set prefix [setting SPARE_PREFIX spare_]
set distance [expr {round([setting SPARE_DISTANCE 150] * $dbu)}]
set pitch [expr {round([setting SPARE_PITCH 135] * $dbu)}]
set core [$block getCoreArea]
lassign [setting SPARE_ORIGIN [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]] \
  origin_x origin_y
set origin_x [expr {round($origin_x * $dbu)}]
set origin_y [expr {round($origin_y * $dbu)}]
if {$pitch >= $distance} {
  error "spares: SPARE_PITCH must be below SPARE_DISTANCE"
}
puts "spares: [$block getName], distance [microns $distance] um, grid [microns [expr {2 * $pitch}]] x [microns $pitch] um\
  from ([microns $origin_x], [microns $origin_y])"

# Refuse a database that already holds spares
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    error "spares: [$inst getName] exists; the input already holds spare cells"
  }
}

# Kit of one group: role, cell, count and inputs
# The gates are the x2 sizes, because a metal-only fix cannot resize a spare, and its new net may run twice the
# group distance. The flop is dfrbp_1, the only reset flop with both outputs that synthesis may use.
set kit {
  inv   sg13g2_inv_2   2 {A}
  nand2 sg13g2_nand2_2 2 {A B}
  nor2  sg13g2_nor2_2  2 {A B}
  a21oi sg13g2_a21oi_2 1 {A1 A2 B1}
  mux2  sg13g2_mux2_2  1 {A0 A1 S}
  flop  sg13g2_dfrbp_1 2 {D RESET_B CLK}
}

# Level of each tied input
# NAND2 inputs are tied high and every other input low, so each group offers both constants to a fix. The reset
# is held asserted, so a spare flop stays cleared. SPARE_CLOCK sets how a spare flop's clock pin is held: low or
# high by the group's tie cells, or on a leaf net of the clock tree (net).
set clock_level [setting SPARE_CLOCK low]
if {$clock_level ni {low high net}} {
  error "spares: SPARE_CLOCK must be low, high or net"
}
proc input_level {role pin} {
  if {$role eq "nand2"} { return high }
  if {$role eq "flop" && $pin eq "CLK"} { return $::clock_level }
  return low
}

# Tie cells by level
# A tie cell drives at most eight inputs, the kit's Liberty fanout limit.
set tie_fanout 8
set tie_cells {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}
foreach {role cell count pins} $kit {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: $cell is not in the libraries"
  }
  foreach pin $pins {
    if {[input_level $role $pin] ne "net"} {
      dict incr tied_inputs [input_level $role $pin] $count
    }
  }
}
dict for {level count} $tied_inputs {
  dict set tie_count $level [expr {($count + $tie_fanout - 1) / $tie_fanout}]
}
puts "spares: a group holds [join [lmap {role cell count pins} $kit {format "%d %s" $count $cell}] ", "],\
  [dict get $tie_count low] sg13g2_tielo and [dict get $tie_count high] sg13g2_tiehi"

# Standard cells that the groups must reach
# Fill, tap and antenna cells and macros are left out.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match ${::prefix}* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $cells
}
set cells [logic_cells]

# Rows that can take a group
# The rows are already cut round macros and partitions. Short rows and rows under a hard blockage are left out.
set rows {}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box getDX] < 20 * $dbu} continue
  set covered 0
  foreach blocked $hard_blockages {
    lassign $blocked x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Nearest point of a row, a few microns in from its ends
proc on_row {x y} {
  set margin [expr {10 * $::dbu}]
  set best ""
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    set px [expr {min(max($x, $x1 + $margin), $x2 - $margin)}]
    set py [expr {min(max($y, $y1), $y2)}]
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $px $y1]
    }
  }
  return [lrange $best 1 2]
}

# Manhattan distance from a point to its nearest group
proc nearest {x y points} {
  set best ""
  foreach point $points {
    lassign $point px py
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# Plan the groups on the grid
# A point that falls on a macro, a partition or outside the rows moves to the nearest row. It is dropped where
# that brings it within half a pitch of a point already taken.
set points {}
set moved 0
set dropped 0
set first [expr {int(floor(([$core yMin] - $origin_y) / double($pitch)))}]
set last [expr {int(ceil(([$core yMax] - $origin_y) / double($pitch)))}]
for {set step $first} {$step <= $last} {incr step} {
  set y [expr {$origin_y + $step * $pitch}]
  set x [expr {$origin_x + ($step % 2) * $pitch}]
  set x [expr {$x - int(ceil(($x - [$core xMin]) / double(2 * $pitch))) * 2 * $pitch}]
  for {} {$x <= [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    lassign [on_row $x $y] px py
    if {abs($px - $x) + abs($py - $y) > $pitch / 4} {
      incr moved
    }
    if {[llength $points] && [nearest $px $py $points] < $pitch / 2} {
      incr dropped
      continue
    }
    lappend points [list $px $py]
  }
}
set planned [llength $points]
puts "spares: $planned groups on the grid, $moved grid points moved to a row, $dropped dropped beside another"

# Add a group at each cell still out of reach
# Half of the room between pitch and distance is left for the legalizer, which spreads a group's cells.
set reach [expr {($pitch + $distance) / 2}]
set added 0
foreach cell [lsort -integer -index 1 [lsort -integer -index 0 $cells]] {
  lassign $cell x y
  if {[nearest $x $y $points] > $reach} {
    lappend points [on_row $x $y]
    incr added
  }
}
puts "spares: $added groups added where a cell was still out of reach"

# Drop the groups that no cell needs
# A group goes where every cell within reach of it is also within reach of another group that stays. Groups
# that reach the fewest cells go first, so groups on empty rows beside macros or partitions go.
array unset covers
array unset coverage
for {set index 0} {$index < [llength $points]} {incr index} {
  set covers($index) {}
}
set cell_index 0
foreach cell $cells {
  lassign $cell x y
  set coverage($cell_index) 0
  set index 0
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $reach} {
      lappend covers($index) $cell_index
      incr coverage($cell_index)
    }
    incr index
  }
  incr cell_index
}
set order [lsort -integer -index 1 [lmap index [array names covers] {list $index [llength $covers($index)]}]]
set kept {}
foreach entry $order {
  set index [lindex $entry 0]
  set needed 0
  foreach cell_index $covers($index) {
    if {$coverage($cell_index) < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $index
  } else {
    foreach cell_index $covers($index) {
      incr coverage($cell_index) -1
    }
  }
}
set unneeded [expr {[llength $points] - [llength $kept]}]
set points [lmap index [lsort -integer $kept] {lindex $points $index}]
puts "spares: $unneeded groups dropped that no cell needs, [llength $points] groups kept"

# Take the fill out of the rows
remove_fillers

# Places of a group's cells around its point
# The cells stand side by side on three rows, one site apart, so the legalizer has little to move.
set widths {}
foreach {role cell count pins} $kit {
  lappend widths [list $role [[$db findMaster $cell] getWidth] $count]
}
dict for {level count} $tie_count {
  lassign [dict get $tie_cells $level] cell pin
  lappend widths [list tie$level [[$db findMaster $cell] getWidth] $count]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lanes {0 0 0}
set offsets {}
foreach entry [lsort -integer -decreasing -index 1 $widths] {
  lassign $entry role width count
  for {set index 0} {$index < $count} {incr index} {
    set lane [lsearch -exact $lanes [tcl::mathfunc::min {*}$lanes]]
    dict set offsets "$role $index" [list $lane [lindex $lanes $lane]]
    lset lanes $lane [expr {[lindex $lanes $lane] + $width + $site_width}]
  }
}
proc cell_place {role index x y} {
  lassign [dict get $::offsets "$role $index"] lane start
  set width [lindex $::lanes $lane]
  list [expr {$x - $width / 2 + $start}] [expr {$y + ($lane == 0 ? 0 : ($lane == 1 ? 1 : -1)) * $::row_height}]
}

# Create the groups
set group_count 0
set spare_cells {}
set tie_nets 0
foreach point $points {
  lassign $point x y
  set group [format "%sg%03d" $prefix $group_count]
  incr group_count

  # Create the tie cells and their nets
  set ties {}
  dict for {level count} $tie_count {
    lassign [dict get $tie_cells $level] cell pin
    for {set index 0} {$index < $count} {incr index} {
      set name [format "%s_tie%s_%d" $group $level $index]
      set tie [odb::dbInst_create $block [$db findMaster $cell] $name]
      $tie setLocation {*}[cell_place tie$level $index $x $y]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin] connect $net
      dict lappend ties $level [list $net 0]
      lappend spare_cells $tie
      incr tie_nets
    }
  }

  # Create the gates and flops and tie each input, outputs left open
  foreach {role cell count pins} $kit {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] [format "%s_%s_%d" $group $role $index]]
      $inst setLocation {*}[cell_place $role $index $x $y]
      $inst setPlacementStatus PLACED
      foreach pin $pins {
        set level [input_level $role $pin]
        if {$level eq "net"} continue
        set pool [dict get $ties $level]
        for {set slot 0} {$slot < [llength $pool]} {incr slot} {
          if {[lindex $pool $slot 1] < $tie_fanout} break
        }
        lassign [lindex $pool $slot] net loads
        [$inst findITerm $pin] connect $net
        lset pool $slot 1 [expr {$loads + 1}]
        dict set ties $level $pool
      }
      lappend spare_cells $inst
    }
  }
}
puts "spares: created $group_count groups, [llength $spare_cells] cells, $tie_nets tie nets"

# Legalize the spares alone
# Every start instance is locked, so the legalizer moves only the new cells, to free sites near their group's
# point. Each instance then gets its own status back.
set statuses {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} continue
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Hang each spare flop on a nearby leaf clock net
# A leaf is a net that clocks flops, is driven by a cell of the tree and drives no macro. The memory skew nets
# (skew_*) are left alone, since their registers are clocked late on purpose. Each spare flop takes the leaf with
# room under the fanout limit whose sinks' center lies nearest.
if {$clock_level eq "net"} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match ${prefix}* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![string match skew_* [$net getName]]} {
      dict set leaves [$net getName] $net
    }
  }
  set candidates {}
  dict for {name net} $leaves {
    set sinks {}
    set driven 0
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {!$driven || $macro || [llength $sinks] >= $tie_fanout} continue
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    lappend candidates [list $net [expr {$tie_fanout - [llength $sinks]}] $cx $cy]
  }
  set clocked 0
  set farthest 0
  set used {}
  foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    for {set index 0} {$index < [llength $candidates]} {incr index} {
      lassign [lindex $candidates $index] net room cx cy
      if {$room == 0} continue
      set gap [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best < 0 || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
    }
    if {$best < 0} {
      error "spares: no leaf clock net has room for [$inst getName]"
    }
    lassign [lindex $candidates $best] net room cx cy
    [$inst findITerm CLK] connect $net
    lset candidates $best 1 [expr {$room - 1}]
    dict set used [$net getName] 1
    set farthest [expr {max($farthest, $best_gap)}]
    incr clocked
  }
  puts "spares: $clocked spare flops on [dict size $used] leaf clock nets of [llength $candidates] with room,\
    up to [microns $farthest] um from the leaf's sinks"
}

# Measure how far each group spread and how far every cell lies from a group
set centers {}
set spread 0
foreach inst $spare_cells {
  regexp "^(${prefix}g\\d+)_" [$inst getName] -> group
  set box [$inst getBBox]
  dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {group places} $members {
  set cx [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  foreach place $places {
    set spread [expr {max($spread, [nearest {*}$place [list [list $cx $cy]]])}]
  }
  lappend centers [list $cx $cy]
  dict set group_centers $group [list $cx $cy]
}
set worst 0
set far 0
foreach cell $cells {
  set gap [nearest {*}$cell $centers]
  set worst [expr {max($worst, $gap)}]
  if {$gap > $distance} {
    incr far
  }
}
puts "spares: cells lie up to [microns $spread] um from their group's center"
puts "spares: [llength $cells] standard cells, farthest [microns $worst] um from a group, $far beyond [microns $distance] um"
if {$far} {
  error "spares: $far standard cells lie beyond [microns $distance] um of every group"
}

# Write the group map
file mkdir $::env(REPORTS_DIR)
set map [open $::env(REPORTS_DIR)/[file rootname $output]_groups.txt w]
puts $map "group x_um y_um"
dict for {group center} $group_centers {
  puts $map "$group [microns [lindex $center 0]] [microns [lindex $center 1]]"
}
close $map

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$output
puts "spares: wrote $::env(RESULTS_DIR)/$output"
