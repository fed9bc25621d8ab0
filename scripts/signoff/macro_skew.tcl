# Memory-read clock skew

source [file join [file dirname [info script]] load_flat.tcl]

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set targets [setting MACRO_SKEW_TARGETS]
set label [flat_label $mode $corner]
load_flat $corner $mode
set failures 0

proc cannot_run {text} {
  puts "macro_skew: FAIL cannot run, $text"
  exit 2
}

proc fail {text} {
  puts "macro_skew: FAIL $text"
  incr ::failures
}

# Worst slack over the paths found and its endpoint, or cannot run where there are none
proc worst_of {paths what} {
  if {![llength $paths]} {
    cannot_run "no path $what"
  }
  set worst 1e30
  set endpoint ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      cannot_run "no slack on a path $what"
    }
    if {$slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

# Skew cells ahead of a clock pin, nearest first
# A skew cell's name starts with skew_ in its own level; the chain is followed back while the driver is one.
proc skew_cells_ahead {clock_pin} {
  set cells {}
  set pin $clock_pin
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} break
    set cell [get_cells -of_objects $drivers]
    if {![string match skew_* [lindex [split [get_full_name $cell] /] end]]} break
    lappend cells [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} break
  }
  return $cells
}

# Collect the registers of the flat design
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
if {![dict size $registers]} {
  cannot_run "the design has no registers"
}
if {[llength $targets] % 2} {
  cannot_run "MACRO_SKEW_TARGETS is not a list of memory and target pairs: $targets"
}
set groups 0
foreach {master target} $targets {
  if {![string is double -strict $target] || $target < 0} {
    cannot_run "target '$target' of $master is not a delay in ns"
  }
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $macros]} {
    cannot_run "no instance of $master"
  }

  foreach macro $macros {
    set name [get_full_name $macro]
    incr groups

    # Find the group: every register that the data outputs reach through logic
    set outputs [get_pins -quiet $name/A_DOUT*]
    set clock_pin [get_pins -quiet $name/A_CLK]
    if {![llength $outputs] || [llength $clock_pin] != 1} {
      cannot_run "$name has no A_DOUT or A_CLK pins"
    }
    set group {}
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} {
        dict set group [get_full_name $cell] $cell
      }
    }
    if {![dict size $group]} {
      cannot_run "$name drives no register"
    }
    set group_cells [dict values $group]

    # Find a loop: a group register that reaches the memory's own inputs
    set memory_inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
      set pin_name [get_full_name $pin]
      if {$pin_name ne "$name/A_CLK"} {
        dict set memory_inputs $pin_name 1
      }
    }
    set loop 0
    set register_outputs [get_pins -of_objects $group_cells -filter "direction==output"]
    foreach pin [get_fanout -from $register_outputs -endpoints_only] {
      if {[dict exists $memory_inputs [get_full_name $pin]]} {
        set loop 1
        break
      }
    }
    set kind [expr {$loop ? "loop" : "group"}]

    if {$mode eq "func" && $corner eq "slow"} {
      # Measure the skew: mean arrival at the group's clock pins less the memory's
      set memory_arrival [get_property $clock_pin arrival_max_rise]
      set parent [join [lrange [split $name /] 0 end-1] /]
      regsub -all {[^A-Za-z0-9]+} [lindex [split $name /] end] _ own_label
      set own_prefix [expr {$parent eq "" ? "skew_${own_label}_" : "$parent/skew_${own_label}_"}]
      set sum 0.0
      set count 0
      set missing {}
      set foreign 0
      set delay_cells {}
      set other_cells {}
      dict for {cell object} $group {
        set pins [get_pins -of_objects $object -filter "is_clock==1"]
        if {[llength $pins] != 1} {
          cannot_run "$cell has [llength $pins] clock pins"
        }
        set arrival [get_property $pins arrival_max_rise]
        if {![string is double -strict $arrival]} {
          cannot_run "no clock arrival at $cell"
        }
        set sum [expr {$sum + $arrival}]
        incr count

        # Sort the skew cells ahead: this memory's delay cells, its other cells (edge buffers), other memories'
        set has_delay 0
        set has_foreign 0
        foreach ahead [skew_cells_ahead $pins] {
          if {![string match "${own_prefix}*" $ahead]} {
            set has_foreign 1
          } elseif {[string match *dlygate* [get_property [get_cells $ahead] ref_name]]} {
            lappend delay_cells $ahead
            set has_delay 1
          } else {
            lappend other_cells $ahead
          }
        }
        if {!$has_delay} {
          lappend missing $cell
        }
        incr foreign $has_foreign
      }
      if {![string is double -strict $memory_arrival]} {
        cannot_run "no clock arrival at $name/A_CLK"
      }
      set skew [expr {$sum / $count - $memory_arrival}]
      set delay_cells [lsort -unique $delay_cells]
      set other_cells [lsort -unique $other_cells]

      # Time the paths out of the group at the grade's period
      lassign [worst_of [find_timing_paths -from $group_cells -path_delay max -group_path_count 1 \
        -endpoint_path_count 1] "from the $name group at $label"] setup setup_end

      puts [format "macro_skew: %s %s (%s) of %d registers: target %.3f ns, skew %.3f ns (A_CLK %.3f ns,\
registers %.3f ns on average), %d delay cells and %d other skew cells, %d registers without a delay cell,\
%d behind another memory's, setup %.3f ns at %s" $name $kind $master $count $target $skew $memory_arrival \
        [expr {$sum / $count}] [llength $delay_cells] [llength $other_cells] [llength $missing] $foreign $setup \
        $setup_end]

      # Judge the group: the built skew must reach 80% of its target
      if {$target > 0 && $skew < 0.8 * $target} {
        fail [format "%s skew %.3f ns is below 80%% of its %.3f ns target" $name $skew $target]
      }
      if {$target > 0 && [llength $missing]} {
        fail "$name: [llength $missing] of $count registers have no delay cell ahead, such as [lindex $missing 0]"
      }
      if {$target == 0 && [llength $delay_cells]} {
        fail "$name has [llength $delay_cells] delay cells where its target is none"
      }
      if {$setup < 0} {
        fail [format "%s: setup slack %.3f ns on a path out of the group at %s" $name $setup $label]
        report_checks -from $group_cells -path_delay max -format full_clock_expanded -digits 3
      }
    } else {
      # Time the paths into the group
      lassign [worst_of [find_timing_paths -to $group_cells -path_delay min -group_path_count 1 \
        -endpoint_path_count 1] "into the $name group at $label"] hold hold_end
      puts [format "macro_skew: %s %s (%s) of %d registers: target %.3f ns, hold %.3f ns at %s, at %s" \
        $name $kind $master [dict size $group] $target $hold $label $hold_end]
      if {$hold < 0} {
        fail [format "%s: hold slack %.3f ns on a path into the group at %s" $name $hold $label]
        report_checks -to $group_cells -path_delay min -format full_clock_expanded -digits 3
      }
    }
  }
}

if {$failures} {
  puts "macro_skew: FAIL $failures faults in $groups groups at $label"
  exit 1
}
puts "macro_skew: PASS $groups groups at $label"
