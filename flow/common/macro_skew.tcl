# Clock skew for memory reads
#
# A memory's read (clock to output) takes most of the 8 ns period at the slow corner, so the registers that
# capture its output are clocked later than the memory by a designed delay: one delay cell on each leaf clock net,
# ahead of exactly those registers' clock pins. No read becomes a multicycle path. A group is every register that
# one memory's output reaches through logic, found by query; registers of one group may share a leaf net with
# other registers, which keep the tree's own clock. A group whose registers feed the same memory's inputs within
# a cycle forms a loop, and gets no skew: its delay would come straight off the memory's input paths.
#
# Sourced by the post-tree hook with the constraints read on the built tree, ahead of timing repair, which then
# repairs the hold paths into the delayed registers at the fast corner and the setup paths out of them.

# The cell that gives a target delay: the delay cells' slow-corner delays at a leaf net's load are about 0.3 ns
# (dlygate4sd1) and 0.7 ns (dlygate4sd3).
proc macro_skew_cell {target_ns} {
  if {$target_ns >= 0.5} { return sg13g2_dlygate4sd3_1 }
  return sg13g2_dlygate4sd1_1
}

# Registers that the net drives, through combinational cells, up to a depth
proc macro_skew_capture {net depth visited_name} {
  upvar 1 $visited_name visited
  set registers {}
  if {$net eq "NULL" || $depth > 8} { return $registers }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend registers $inst
      continue
    }
    if {[info exists visited([$inst getName])]} continue
    set visited([$inst getName]) 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend registers {*}[macro_skew_capture [$output getNet] [expr {$depth + 1}] visited]
      }
    }
  }
  return $registers
}

# Builds the skew for each memory of the given masters, and returns the number of delay cells
# Argument: a list of master name and target delay in ns
proc build_macro_skew {targets} {
  set block [ord::get_db_block]
  set inserted 0
  foreach {master_name target_ns} $targets {
    set cell [macro_skew_cell $target_ns]
    foreach macro [$block getInsts] {
      if {[[$macro getMaster] getName] ne $master_name} continue
      set name [$macro getName]

      # The group: every register that the memory's data outputs reach
      array unset visited
      set group {}
      set inputs {}
      foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match A_DOUT* $pin]} {
          lappend group {*}[macro_skew_capture [$iterm getNet] 0 visited]
        } elseif {[$iterm isInputSignal] && ![string match A_CLK $pin] && [$iterm getNet] ne "NULL"} {
          lappend inputs "$name/$pin"
        }
      }
      set group [lsort -unique $group]
      if {$group eq {}} {
        error "macro skew: $name drives no register from its outputs"
      }
      set group_names [lmap inst $group {$inst getName}]

      # A loop: a group register that reaches the memory's own inputs
      set outputs [get_pins -quiet -of_objects [get_cells $group_names] -filter "direction == output"]
      set loop [find_timing_paths -from $outputs -to [get_pins $inputs] -path_delay max]
      if {[llength $loop] > 0} {
        puts "macro skew: $name group of [llength $group] registers feeds the memory's inputs, a loop; no skew"
        continue
      }

      # One delay cell on each leaf net, ahead of the group's clock pins on it
      array unset leaves
      foreach pin [get_pins -of_objects [get_cells $group_names] -filter "is_clock == 1"] {
        lappend leaves([get_full_name [get_nets -of_objects $pin]]) [get_full_name $pin]
      }
      regsub -all {[^A-Za-z0-9]+} $name _ label
      set cells 0
      foreach leaf [lsort [array names leaves]] {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $leaves($leaf)] \
          -buffer_name skew_${label}_ -net_name skew_${label}_
        incr cells
      }

      # Sharpen each delayed edge with a buffer
      # A delay cell's output ramp (up to 180 ps at the typical corner) breaks the 150 ps clock slew limit.
      foreach leaf [lsort [array names leaves]] {
        set pins [get_pins $leaves($leaf)]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
          -buffer_name skew_${label}_edge_ -net_name skew_${label}_edge_
        incr cells
      }
      incr inserted $cells
      puts [format "macro skew: %s group of %d registers, target %.2f ns, %d %s cells each with a buffer" \
        $name [llength $group] $target_ns [expr {$cells / 2}] $cell]
    }
  }
  return $inserted
}
