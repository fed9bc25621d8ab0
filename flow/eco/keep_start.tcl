# Start cells of an ECO, kept in place

# Write each start cell's name, status, place and orientation
proc write_start_cells {block path} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $file
}

# Read them back as a dictionary by name
proc read_start_cells {path} {
  set cells {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 5} {
      dict set cells [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  return $cells
}

# Put back every start cell that a repair step moved, then legalize the new cells around them
# Repair legalizes its own buffers and resized cells, and can shift a start neighbor by a site or two.
proc restore_start_cells {block cells label} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] status x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
    }
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  set left 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] status x y orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne [list $x $y]} {
      incr left
    }
  }
  puts "eco: after $label, $moved start cells put back, $left away from their start place"
  if {$left} {
    error "eco: $left start cells could not be put back after $label"
  }
}

# Mark start cells so that repair leaves them alone
proc hold_start_cells {block cells value} {
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}
