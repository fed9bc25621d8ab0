# Root clock gates of each partition, flat

source [file join [file dirname [info script]] .. signoff load_flat.tcl]
load_flat slow func

set partitions [setting RISK_PARTITIONS "u_core0 u_core1 u_core2 u_core3"]
set gates [setting RISK_GATES "u_tag_gate u_source_gate u_queue_gate u_config_gate"]
set limit [setting INSERTION_LIMIT_NS 5.1]

# Index every register and macro clock pin
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "root_gates: FAIL cannot run, no arrival at [get_full_name $pin]"
    exit 2
  }
  return $value
}

# Follow a gated clock through its buffers to the register clock pins
proc clock_sinks {output} {
  set sinks {}
  set buffers 0
  set front [list $output]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $::sink_pins [get_full_name $load]]} {
          lappend sinks $load
          continue
        }
        incr buffers
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
          lappend next $pin
        }
      }
    }
    set front $next
  }
  return [list $sinks $buffers]
}

set failures 0
set worst 0.0
foreach partition $partitions {
  set partition_low 1e9
  set partition_high 0.0
  foreach gate $gates {
    set cell [get_cells -quiet "$partition/$gate.u_cell"]
    if {![llength $cell]} {
      puts "root_gates: FAIL cannot run, no cell $partition/$gate.u_cell"
      exit 2
    }
    set clock_in [arrival [get_pins "$partition/$gate.u_cell/CLK"]]
    set clock_out [arrival [get_pins "$partition/$gate.u_cell/GCLK"]]
    lassign [clock_sinks [get_pins "$partition/$gate.u_cell/GCLK"]] sinks buffers
    if {![llength $sinks]} {
      puts "root_gates: FAIL $partition/$gate drives no register"
      incr failures
      continue
    }

    # Take the spread of the late arrivals at its registers
    set low 1e9
    set high 0.0
    set sum 0.0
    foreach pin $sinks {
      set value [arrival $pin]
      if {$value < $low} {
        set low $value
        set earliest [get_full_name $pin]
      }
      if {$value > $high} {
        set high $value
        set latest [get_full_name $pin]
      }
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set worst [expr {max($worst, $high)}]
    set partition_low [expr {min($partition_low, $low)}]
    set partition_high [expr {max($partition_high, $high)}]
    puts [format "root_gates: %s/%s: clk to gate %.3f ns, gated clock %.3f ns, %d sinks through %d tree cells, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
      $partition $gate $clock_in $clock_out [llength $sinks] $buffers $low $high $mean [expr {$high - $low}]]
    puts "root_gates: $partition/$gate: earliest $earliest, latest $latest"
    if {$high > $limit} {
      puts [format "root_gates: FAIL %s/%s insertion %.3f ns is over %.1f ns" $partition $gate $high $limit]
      incr failures
    }
  }
  puts [format "root_gates: %s: insertion %.3f to %.3f ns over its root gates, skew %.3f ns" \
    $partition $partition_low $partition_high [expr {$partition_high - $partition_low}]]
}
puts [format "root_gates: longest insertion behind a root gate %.3f ns, limit %.1f ns" $worst $limit]
if {$failures} {
  exit 1
}
puts "root_gates: PASS"
