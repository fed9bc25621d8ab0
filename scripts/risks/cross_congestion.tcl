# Congestion in the central cross at global route

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "cross_congestion: FAIL cannot run, $name is not set"
    exit 2
  }
  return $::env($name)
}

proc must_exist {path} {
  if {![file exists $path]} {
    puts "cross_congestion: FAIL cannot run, $path is missing"
    exit 2
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Take the overflow from the global route's log
set log_file [setting RISK_GRT_LOG]
must_exist $log_file
set log [open $log_file]
set final_seen 0
set total_line ""
set tightest_line ""
set overflow_lines {}
while {[gets $log line] >= 0} {
  if {[string match "*GRT-9038*" $line]} {
    lappend overflow_lines $line
  }
  if {[string match "*GRT-0096*" $line]} {
    set final_seen 1
  }
  if {$final_seen && $total_line eq "" && [regexp {^Total\s} $line]} {
    set total_line $line
  }
  if {[string match "*GRT-9011*" $line] && $tightest_line eq ""} {
    set tightest_line $line
  }
}
close $log
if {$total_line eq "" || ![llength $overflow_lines]} {
  puts "cross_congestion: FAIL cannot run, no final congestion report or overflow line in $log_file"
  exit 2
}
puts "cross_congestion: last overflow line: [lindex $overflow_lines end]"
puts "cross_congestion: final report: $total_line"
puts "cross_congestion: $tightest_line"

# Load the global route
must_exist [setting RISK_GRT_ODB]
read_db [setting RISK_GRT_ODB]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "cross_congestion: FAIL cannot run, the database holds no global route grid"
  exit 2
}
set die [$block getDieArea]
set columns [$grid getGridX]
set rows [$grid getGridY]
lappend columns [$die xMax]
lappend rows [$die yMax]

# Find the partitions and the memories
set partition_boxes {}
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "core_router"} {
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes([$inst getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "cross_congestion: macro %s at (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach name {u_core0 u_core1 u_core2 u_core3} {
  if {![info exists boxes($name)]} {
    puts "cross_congestion: FAIL cannot run, no partition $name"
    exit 2
  }
}

# Derive the cross from the partitions: the band between the rows and the channels between the columns
lassign $boxes(u_core0) west0 south0 east0 north0
lassign $boxes(u_core1) west1 south1 east1 north1
lassign $boxes(u_core2) west2 south2 east2 north2
lassign $boxes(u_core3) west3 south3 east3 north3
set band [list [$die xMin] [expr {max($north2, $north3)}] [$die xMax] [expr {min($south0, $south1)}]]
set north_channel [list $east0 $south0 $west1 $north0]
set south_channel [list $east2 $south2 $west3 $north2]

# Take the center as the band between the link pins of u_core0 and u_core1
set link_west $east0
set link_east $west1
foreach {name side} {u_core0 west u_core1 east} {
  set inst [$block findInst $name]
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] - [$inst_box yMin] > 2 * [$block getDbUnitsPerMicron]} continue
    if {$side eq "west"} {
      set link_west [expr {min($link_west, [$pin_box xMin])}]
    } else {
      set link_east [expr {max($link_east, [$pin_box xMax])}]
    }
  }
}
set center [list $link_west [lindex $band 1] $link_east [lindex $band 3]]

set regions [list band $band "north channel" $north_channel "south channel" $south_channel center $center]
if {[llength $memory_boxes] != 1} {
  puts "cross_congestion: FAIL cannot run, expected the ingress table alone beside the partitions"
  exit 2
}
lappend regions "ingress table" [lindex $memory_boxes 0]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  puts [format "cross_congestion: %s (%.1f, %.1f) to (%.1f, %.1f) um" $name [microns $x0] [microns $y0] \
    [microns $x1] [microns $y1]]
}

proc inside {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1}
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

# Read usage over capacity of every gcell and layer
# The peak of a gcell is taken over the lower signal layers. TopMetal1 holds the supply straps, which fill half
# or all of its two tracks in a gcell, so it is reported on its own and left out of the peak.
set layers {}
foreach name [setting RISK_LAYERS] {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    puts "cross_congestion: FAIL cannot run, no layer $name"
    exit 2
  }
  lappend layers $layer
}
set peak_layers [setting RISK_PEAK_LAYERS]
set memory_layers [setting RISK_MEMORY_LAYERS]
set picture [open [setting RISK_PPM] w]
puts $picture "P3"
puts $picture "[expr {[llength $columns] - 1}] [expr {[llength $rows] - 1}]"
puts $picture "255"
foreach {name box} $regions {
  set stats($name,count) 0
  set stats($name,full) 0
  set stats($name,high) 0
  set stats($name,worst) 0.0
  set stats($name,where) ""
  foreach layer $layers {
    set stats($name,[$layer getName],worst) 0.0
    set stats($name,[$layer getName],sum) 0.0
  }
}
for {set row [expr {[llength $rows] - 2}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    set x0 [lindex $columns $column]
    set x1 [lindex $columns [expr {$column + 1}]]
    set y0 [lindex $rows $row]
    set y1 [lindex $rows [expr {$row + 1}]]
    # Take a gcell over a memory by the layers above the memory's blockage alone
    set blocked 0
    set over_memory 0
    foreach box $partition_boxes {
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        set blocked 1
      }
    }
    foreach box $memory_boxes {
      if {[inside $box $x0 $y0 $x1 $y1]} {
        set over_memory 1
      } elseif {[overlaps $box $x0 $y0 $x1 $y1]} {
        set blocked 1
      }
    }
    set counted_layers [expr {$over_memory ? $memory_layers : $peak_layers}]
    set usage {}
    set peak 0.0
    set peak_layer ""
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      if {$capacity <= 0} continue
      set ratio [expr {[$grid getUsage $layer $column $row] / double($capacity)}]
      dict set usage [$layer getName] $ratio
      if {[$layer getName] in $counted_layers && $ratio > $peak} {
        set peak $ratio
        set peak_layer [$layer getName]
      }
    }
    if {!$blocked} {
      foreach {name box} $regions {
        if {![inside $box $x0 $y0 $x1 $y1] || $over_memory != ($name eq "ingress table")} continue
        incr stats($name,count)
        if {$peak >= 1.0} { incr stats($name,full) }
        if {$peak >= 0.9} { incr stats($name,high) }
        if {$peak > $stats($name,worst)} {
          set stats($name,worst) $peak
          set stats($name,where) [format "%s at (%.1f, %.1f) um" $peak_layer [microns $x0] [microns $y0]]
        }
        dict for {layer ratio} $usage {
          set stats($name,$layer,worst) [expr {max($stats($name,$layer,worst), $ratio)}]
          set stats($name,$layer,sum) [expr {$stats($name,$layer,sum) + $ratio}]
        }
      }
    }

    # Color the gcell from 60% of its tracks used (blue) through green and yellow to full (red)
    # Gray is a partition or a memory's edge, and magenta over capacity. The flow's reserve alone fills about
    # 65% of Metal2.
    if {$blocked} {
      lappend line 96 96 96
    } elseif {$peak > 1.0} {
      lappend line 255 0 255
    } else {
      set part [expr {min(1.0, max(0.0, ($peak - 0.6) / 0.4))}]
      if {$part < 1.0 / 3} {
        set step [expr {3 * $part}]
        lappend line 0 [expr {int(255 * $step)}] [expr {int(255 * (1 - $step))}]
      } elseif {$part < 2.0 / 3} {
        lappend line [expr {int(255 * (3 * $part - 1))}] 255 0
      } else {
        lappend line 255 [expr {int(255 * (3 - 3 * $part))}] 0
      }
    }
  }
  puts $picture $line
}
close $picture

# Report each region
foreach {name box} $regions {
  if {!$stats($name,count)} {
    puts "cross_congestion: FAIL cannot run, no gcell counted in the $name"
    exit 2
  }
  set means {}
  foreach layer $layers {
    set layer_name [$layer getName]
    lappend means [format "%s %.0f and %.0f%%" $layer_name [expr {100 * $stats($name,$layer_name,sum) / $stats($name,count)}] \
      [expr {100 * $stats($name,$layer_name,worst)}]]
  }
  puts [format "cross_congestion: %s: %d gcells, worst %.0f%% on %s, %d at 90%% or more, %d at 100%% or more" \
    $name $stats($name,count) [expr {100 * $stats($name,worst)}] $stats($name,where) $stats($name,high) \
    $stats($name,full)]
  puts "cross_congestion: $name mean and worst usage by layer: [join $means {, }]"
}
puts "cross_congestion: picture of [expr {[llength $columns] - 1}] x [expr {[llength $rows] - 1}] gcells in [setting RISK_PPM]"
