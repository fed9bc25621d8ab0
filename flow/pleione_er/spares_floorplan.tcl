# Spare cell groups laid by the floorplan
# Release 3.0 lays the top's spare groups after the grid and before placement, as fixed cells, so that
# placement, the tree and routing work round them. The group, its ties and the names are those of the release 2.1
# spare stage (flow/eco/spares.tcl); the groups here follow from the grid alone, since no standard cell is placed
# yet to say which groups it needs.

# The flow sources this file inside a procedure, so the names that its procedures read are made global.
global dbu spare_rows stacks lane_plans site_width row_height row_of
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc spare_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc spare_microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# Grid
# Points lie 2 x SPARE_PITCH apart across and SPARE_PITCH apart up, every other row shifted by SPARE_PITCH, from
# the core's lower left corner. No point of the core then lies farther than SPARE_PITCH from a grid point, and the
# room between the pitch and SPARE_DISTANCE is left for the legalizer and for a grid point moved to a row.
set spare_prefix [spare_setting SPARE_PREFIX spare_]
set spare_distance [expr {round([spare_setting SPARE_DISTANCE 150] * $dbu)}]
set spare_pitch [expr {round([spare_setting SPARE_PITCH 100] * $dbu)}]
if {$spare_pitch >= $spare_distance} {
  error "spares: SPARE_PITCH must be below SPARE_DISTANCE"
}
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
puts "spares: [$block getName], distance [spare_microns $spare_distance] um, grid\
  [spare_microns [expr {2 * $spare_pitch}]] x [spare_microns $spare_pitch] um from\
  ([spare_microns $origin_x], [spare_microns $origin_y])"
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    error "spares: [$inst getName] exists; the floorplan already holds spare cells"
  }
}

# Kit of one group: role, cell, count and inputs, as in release 2.1
set spare_kit {
  inv   sg13g2_inv_2   2 {A}
  nand2 sg13g2_nand2_2 2 {A B}
  nor2  sg13g2_nor2_2  2 {A B}
  a21oi sg13g2_a21oi_2 1 {A1 A2 B1}
  mux2  sg13g2_mux2_2  1 {A0 A1 S}
  flop  sg13g2_dfrbp_1 2 {D RESET_B CLK}
}
# NAND2 inputs are tied high and every other input low, the flop's clock too, so that the tree builder leaves the
# spare flops alone. A tie cell drives at most eight inputs, the Liberty fanout limit.
proc spare_level {role pin} {
  if {$role eq "nand2"} { return high }
  return low
}
set tie_fanout 8
set tie_cells {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}
set tied_inputs {}
foreach {role cell count pins} $spare_kit {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: $cell is not in the libraries"
  }
  foreach pin $pins {
    dict incr tied_inputs [spare_level $role $pin] $count
  }
}
set tie_count {}
dict for {level count} $tied_inputs {
  dict set tie_count $level [expr {($count + $tie_fanout - 1) / $tie_fanout}]
}

# Rows that can take a group: the rows are cut round macros and partitions; short rows and rows under a hard
# blockage are left out
set spare_rows {}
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
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $spare_rows]} {
  error "spares: no row can take a group"
}

# Cells of a group: each stands in one of up to three lanes, on rows one above the other, so that a group fits
# the 30 um vertical channel; the widest cells go first, each to the lane with the least width. Where only one or
# two rows lie one above the other, as at the south edge, the group takes as many lanes.
set members {}
foreach {role cell count pins} $spare_kit {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list "$role $index" [$db findMaster $cell]]
  }
}
dict for {level count} $tie_count {
  lassign [dict get $tie_cells $level] cell pin
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list "tie$level $index" [$db findMaster $cell]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_plans {}
foreach depth {1 2 3} {
  set lanes [lrepeat $depth 0]
  set lane_of {}
  foreach member [lsort -integer -decreasing -index 2 [lmap member $members {list {*}$member [[lindex $member 1] getWidth]}]] {
    lassign $member key master width
    set lane [lsearch -exact $lanes [tcl::mathfunc::min {*}$lanes]]
    dict set lane_of $key [list $lane [lindex $lanes $lane]]
    lset lanes $lane [expr {[lindex $lanes $lane] + $width}]
  }
  dict set lane_plans $depth [list [tcl::mathfunc::max {*}$lanes] $lane_of]
}
puts "spares: a group takes [join [lmap depth {3 2 1} {format "%s um on %d rows" [spare_microns [lindex [dict get $lane_plans $depth] 0]] $depth}] ", "]"

# Stacks: up to three rows one above the other, the x range that they share, and the lane plan that fits it; a
# shallower stack of the same row is kept where it reaches wider
set rows_at {}
set index 0
foreach row $spare_rows {
  dict lappend rows_at [lindex $row 1] $index
  incr index
}
set stacks {}
set index 0
foreach row $spare_rows {
  lassign $row x1 y1 x2 y2
  set members_of [list $index]
  set low $x1
  set high $x2
  set ranges [list [list $low $high]]
  foreach step {1 2} {
    set above [expr {$y1 + $step * $row_height}]
    set found ""
    if {[dict exists $rows_at $above]} {
      foreach other [dict get $rows_at $above] {
        lassign [lindex $spare_rows $other] ox1 oy1 ox2 oy2
        if {$ox1 < $high && $ox2 > $low} {
          set found $other
          set low [expr {max($low, $ox1)}]
          set high [expr {min($high, $ox2)}]
          break
        }
      }
    }
    if {$found eq ""} break
    lappend members_of $found
    lappend ranges [list $low $high]
  }
  set widest 0
  for {set depth [llength $members_of]} {$depth >= 1} {incr depth -1} {
    lassign [lindex $ranges [expr {$depth - 1}]] low high
    if {$high - $low > $widest && $high - $low >= [lindex [dict get $lane_plans $depth] 0] + 4 * $site_width} {
      lappend stacks [list $low $y1 $high [lrange $members_of 0 [expr {$depth - 1}]]]
      set widest [expr {$high - $low}]
    }
  }
  incr index
}
if {![llength $stacks]} {
  error "spares: no rows can take a group"
}
puts "spares: [llength $stacks] stacks of rows can take a group"

# Nearest point of a stack that leaves room for a whole group, with the stack's index
proc spare_on_stack {x y} {
  set best ""
  set index 0
  foreach stack $::stacks {
    lassign $stack x1 y1 x2 stack_rows
    set depth [llength $stack_rows]
    set margin [expr {[lindex [dict get $::lane_plans $depth] 0] / 2 + 2 * $::site_width}]
    set px [expr {min(max($x, $x1 + $margin), $x2 - $margin)}]
    set py [expr {min(max($y, $y1), $y1 + $depth * $::row_height)}]
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $px [expr {$y1 + $depth * $::row_height / 2}] $index]
    }
    incr index
  }
  return [lrange $best 1 3]
}
proc spare_nearest {x y points} {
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

# Plan the groups: each grid point moves to its nearest stack, and is dropped where that brings it within half a
# pitch of a point already taken
set points {}
set moved 0
set dropped 0
set first [expr {int(floor(([$core yMin] - $origin_y) / double($spare_pitch)))}]
set last [expr {int(ceil(([$core yMax] - $origin_y) / double($spare_pitch)))}]
for {set step $first} {$step <= $last} {incr step} {
  set y [expr {$origin_y + $step * $spare_pitch}]
  set x [expr {$origin_x + ($step % 2) * $spare_pitch}]
  for {} {$x <= [$core xMax] + $spare_pitch} {incr x [expr {2 * $spare_pitch}]} {
    lassign [spare_on_stack $x $y] px py stack_index
    if {abs($px - $x) + abs($py - $y) > $spare_pitch / 4} {
      incr moved
    }
    if {[llength $points] && [spare_nearest $px $py $points] < $spare_pitch / 2} {
      incr dropped
      continue
    }
    lappend points [list $px $py $stack_index]
  }
}
puts "spares: [llength $points] groups on the grid, $moved grid points moved to a row, $dropped dropped beside another"

# Create the groups
# A group's lanes start on the site grid, clear of other groups and of hard blockages on their rows, and each cell
# takes its row's orientation.
set row_objects [lmap row [$block getRows] {set row}]
set row_of {}
foreach row $row_objects {
  set box [$row getBBox]
  dict set row_of "[$box xMin] [$box yMin]" $row
}
set group_count 0
set spare_cells {}
set spare_nets {}
set runs {}
foreach point $points {
  lassign $point x y stack_index
  lassign [lindex $stacks $stack_index] x1 y1 x2 stack_rows
  lassign [dict get $lane_plans [llength $stack_rows]] lane_width lane_of
  set group [format "%sg%03d" $spare_prefix $group_count]
  incr group_count
  set cursor [expr {(($x - $lane_width / 2) / $site_width) * $site_width}]
  set tries 0
  while {1} {
    set clash ""
    foreach row_index $stack_rows {
      lassign [lindex $spare_rows $row_index] rx1 ry1 rx2 ry2
      set taken [expr {[dict exists $runs $row_index] ? [dict get $runs $row_index] : {}}]
      foreach obstacle [concat [lmap run $taken {list [lindex $run 0] $ry1 [lindex $run 1] $ry2}] $hard_blockages] {
        lassign $obstacle ox1 oy1 ox2 oy2
        if {$cursor < $ox2 && $cursor + $lane_width > $ox1 && $ry1 < $oy2 && $ry2 > $oy1} {
          set clash [expr {$clash eq "" ? $ox2 : max($clash, $ox2)}]
        }
      }
    }
    if {$clash eq ""} break
    set cursor [expr {(($clash + $site_width - 1) / $site_width) * $site_width}]
    if {[incr tries] > 20 || $cursor + $lane_width > $x2} {
      error "spares: no room for $group on the rows at y [spare_microns $y1] um"
    }
  }
  foreach row_index $stack_rows {
    dict lappend runs $row_index [list $cursor [expr {$cursor + $lane_width}]]
  }
  # Place one cell of the group by its key
  set place_cell {{inst key} {
    upvar cursor cursor stack_rows stack_rows lane_of lane_of
    lassign [dict get $lane_of $key] lane offset
    set row_box [lindex $::spare_rows [lindex $stack_rows $lane]]
    set row [dict get $::row_of "[lindex $row_box 0] [lindex $row_box 1]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$cursor + $offset}] [lindex $row_box 1]
    $inst setPlacementStatus PLACED
  }}
  set ties {}
  dict for {level count} $tie_count {
    lassign [dict get $tie_cells $level] cell pin
    for {set index 0} {$index < $count} {incr index} {
      set name [format "%s_tie%s_%d" $group $level $index]
      set tie [odb::dbInst_create $block [$db findMaster $cell] $name]
      apply $place_cell $tie "tie$level $index"
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin] connect $net
      dict lappend ties $level [list $net 0]
      lappend spare_cells $tie
      lappend spare_nets $net
    }
  }
  foreach {role cell count pins} $spare_kit {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] [format "%s_%s_%d" $group $role $index]]
      apply $place_cell $inst "$role $index"
      foreach pin $pins {
        set level [spare_level $role $pin]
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

# Every spare stands on the row's sites, so no legalizer runs; the spares are fixed (FIRM, which the DEF writes
# as FIXED), so that placement works round them
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
# The gates and ties keep their sizes and nets through repair; a spare flop stays free of dont_touch, which would
# stop the tree builder.
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Measure how far each group spread
set members {}
foreach inst $spare_cells {
  regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group
  set box [$inst getBBox]
  dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spread 0
set group_centers {}
dict for {group places} $members {
  set cx [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  foreach place $places {
    set spread [expr {max($spread, [spare_nearest {*}$place [list [list $cx $cy]]])}]
  }
  dict set group_centers $group [list $cx $cy]
}

# Farthest point of any row from a group centre, sampled every 10 um along each row: the bound that placement
# must keep every standard cell under
set step [expr {10 * $dbu}]
set centers [dict values $group_centers]
set row_worst 0
set worst_at {}
foreach row $spare_rows {
  lassign $row x1 y1 x2 y2
  set cy [expr {($y1 + $y2) / 2}]
  for {set sx $x1} {$sx <= $x2} {incr sx $step} {
    set gap [spare_nearest $sx $cy $centers]
    if {$gap > $row_worst} {
      set row_worst $gap
      set worst_at [list $sx $cy]
    }
  }
}
puts "spares: created $group_count groups, [llength $spare_cells] cells, [llength $spare_nets] tie nets,\
  fixed"
puts "spares: cells lie up to [spare_microns $spread] um from their group's center"
puts "spares: every row point lies within [spare_microns $row_worst] um of a group"
if {$row_worst > $spare_distance} {
  error "spares: the row point at ([spare_microns [lindex $worst_at 0]], [spare_microns [lindex $worst_at 1]]) um\
    lies [spare_microns $row_worst] um from every group, beyond [spare_microns $spare_distance] um"
}

# Group map
file mkdir $::env(REPORTS_DIR)
set map [open $::env(REPORTS_DIR)/spare_groups.txt w]
puts $map "group x_um y_um"
dict for {group center} $group_centers {
  puts $map "$group [spare_microns [lindex $center 0]] [spare_microns [lindex $center 1]]"
}
close $map
