# Tag bank read paths

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "bank_paths: FAIL cannot run, $name is not set"
    exit 2
  }
  return $::env($name)
}

proc must_exist {path} {
  if {![file exists $path]} {
    puts "bank_paths: FAIL cannot run, $path is missing"
    exit 2
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Load the routed partition at the slow corner
foreach library [setting RISK_LIBS] {
  must_exist $library
  read_liberty $library
}
must_exist [setting RISK_ODB]
read_db [setting RISK_ODB]
must_exist [setting RISK_SDC]
read_sdc [setting RISK_SDC]
must_exist [setting RISK_SPEF]
puts "bank_paths: parasitics from [setting RISK_SPEF]"
read_spef [setting RISK_SPEF]
set block [ord::get_db_block]

# Find the macros, whose boxes count as over the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "bank_paths: macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {[llength $macro_boxes] != 3} {
  puts "bank_paths: FAIL cannot run, expected 3 macros, found [llength $macro_boxes]"
  exit 2
}

# Sum a net's routed segments by layer, all of them and those over a macro
proc wire_lengths {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "bank_paths: FAIL cannot run, net $net_name has no routed wire"
    exit 2
  }
  set total {}
  set over {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {$horizontal} {
      set half [expr {($y1 - $y0) / 2}]
      set start [expr {$x0 + $half}]
      set end [expr {$x1 - $half}]
      set across [expr {($y0 + $y1) / 2}]
    } else {
      set half [expr {($x1 - $x0) / 2}]
      set start [expr {$y0 + $half}]
      set end [expr {$y1 - $half}]
      set across [expr {($x0 + $x1) / 2}]
    }
    dict incr total $layer [expr {max(0, $end - $start)}]
    foreach box $::macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$horizontal} {
        if {$across < $by0 || $across > $by1} continue
        set length [expr {min($end, $bx1) - max($start, $bx0)}]
      } else {
        if {$across < $bx0 || $across > $bx1} continue
        set length [expr {min($end, $by1) - max($start, $by0)}]
      }
      if {$length > 0} {
        dict incr over $layer $length
      }
    }
  }
  return [list $total $over]
}

proc layer_text {lengths} {
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s %.1f" $layer [microns [dict get $lengths $layer]]]
  }
  if {![llength $parts]} {
    return "none"
  }
  return [join $parts ", "]
}

# Report the worst path between two register groups, with the wires of its nets
proc report_group {label from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "bank_paths: FAIL cannot run, no path for $label"
    exit 2
  }
  set path_end [lindex $ends 0]
  report_checks -from $from -to $to -path_delay max -fields {capacitance slew fanout} -digits 3

  # Collect the data nets along the path, from the launch output to the capture input
  set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  set first [lsearch -exact $pins [get_full_name [$path_end startpoint]]]
  set last [lsearch -exact $pins [get_full_name [$path_end endpoint]]]
  if {$first < 0 || $last < 0} {
    puts "bank_paths: FAIL cannot run, the path of $label does not hold its own ends"
    exit 2
  }
  set data_pins [lrange $pins [expr {min($first, $last)}] [expr {max($first, $last)}]]
  if {$first > $last} {
    set data_pins [lreverse $data_pins]
  }
  set nets {}
  foreach pin $data_pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  set total {}
  set over {}
  foreach net $nets {
    lassign [wire_lengths $net] net_total net_over
    dict for {layer length} $net_total { dict incr total $layer $length }
    dict for {layer length} $net_over { dict incr over $layer $length }
    puts [format "bank_paths: %s net %s: %s; over macros: %s" $label $net [layer_text $net_total] [layer_text $net_over]]
  }
  set sum 0
  dict for {layer length} $total { incr sum $length }
  puts [format "bank_paths: %s: slack %s ns, %s to %s, %d nets, wire %.1f um (%s), over macros %s" \
    $label [sta::format_time [$path_end slack] 3] [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] \
    [llength $nets] [microns $sum] [layer_text $total] [layer_text $over]]
}

# Sum every net of a group by layer
proc report_nets {label nets} {
  set total {}
  set over {}
  set longest 0
  set longest_net ""
  foreach net $nets {
    lassign [wire_lengths $net] net_total net_over
    set sum 0
    dict for {layer length} $net_total {
      dict incr total $layer $length
      incr sum $length
    }
    dict for {layer length} $net_over { dict incr over $layer $length }
    if {$sum > $longest} {
      set longest $sum
      set longest_net $net
    }
  }
  puts [format "bank_paths: %s: %d nets, %s; over macros %s; longest %s of %.1f um" $label [llength $nets] \
    [layer_text $total] [layer_text $over] $longest_net [microns $longest]]
}

proc output_nets {pins} {
  set nets {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

# Group the registers by name
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    puts "bank_paths: FAIL cannot run, no register matches $pattern"
    exit 2
  }
  return $found
}

set match [registers {^u_tag_lookup\.match_(word|valid)}]
puts "bank_paths: [llength $match] match registers"
foreach bank {0 1} {
  set macro [get_cells "u_tag_lookup.g_bank\\\[$bank\\\].u_bank.u_macro"]
  if {![llength $macro]} {
    puts "bank_paths: FAIL cannot run, no macro for bank $bank"
    exit 2
  }
  set read_data [registers "^u_tag_lookup\\.bank_read_data\\\[$bank\\\]"]
  puts "bank_paths: bank $bank: [llength $read_data] read data registers"

  # Bank read into its read data register
  report_group "bank $bank read" $macro $read_data

  # Read data register through the compare into the match register
  report_group "bank $bank compare" $read_data $match

  # Every read data net of the bank, before and after its register
  report_nets "bank $bank macro outputs" [output_nets [get_pins -of_objects $macro -filter "direction==output"]]
  report_nets "bank $bank register outputs" [output_nets [get_pins -of_objects $read_data -filter "direction==output"]]
}
puts "bank_paths: done"
