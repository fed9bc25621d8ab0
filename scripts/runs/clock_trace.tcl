# Clock tree trace of one build

source [file join [file dirname [info script]] .. signoff load_flat.tcl]

# Extract one level as sign-off extracts it
# This step runs in openroad, because the router's own extraction reads about 8% more capacitance on the top's
# clock nets than sign-off's parasitics, and the trace must time the tree as the own checks do.
if {[setting CLOCK_TRACE_STEP] eq "extract"} {
  foreach lef [setting CLOCK_TRACE_LEFS] {
    must_exist $lef
    read_lef $lef
  }
  set def [setting CLOCK_TRACE_DEF]
  must_exist $def
  read_def $def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting CLOCK_TRACE_RULES]
  write_spef [setting CLOCK_TRACE_SPEF]

  # Write the netlist of every cell that has a signal pin
  # Antenna diodes stay in, since their pins load the clock nets.
  set physical {}
  foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] {$instance getMaster}]] {
    set signals [lmap pin [$master getMTerms] {expr {[$pin getSigType] ni {POWER GROUND}}}]
    if {[lsearch $signals 1] < 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical [setting CLOCK_TRACE_NETLIST]
  puts "clock_trace: extracted $def"
  exit 0
}

load_flat slow func
set clock_name [setting CLOCK_TRACE_CLOCK clk]
set table_path [setting CLOCK_TRACE_OUTPUT]

proc carries_clock {pin} {
  global clock_name
  set clocks [get_property $pin clocks]
  return [expr {$clocks ne "" && [lsearch -exact [get_property $clocks full_name] $clock_name] >= 0}]
}

proc value {object property edge} {
  set number [get_property $object ${property}_max_$edge]
  if {![string is double -strict $number]} {
    puts "clock_trace: FAIL cannot run, no $property at [get_full_name $object]"
    exit 2
  }
  return $number
}

proc other_edge {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# Collect the register and memory clock pins
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}

# Open the table
set stream [open $table_path w]
puts $stream [join {kind name cell driver net edge arrival slew out_edge out_arrival out_slew out_net load wire_load
  fanout gate} "\t"]

# Start at the clock port
set port [get_ports $clock_name]
if {$port eq ""} {
  puts "clock_trace: FAIL cannot run, no port $clock_name"
  exit 2
}
set port_net [get_nets -of_objects $port]
set port_arrival [value $port arrival rise]
set port_slew [value $port slew rise]
set queue [list [list $port $clock_name rise $port_arrival $port_net]]
puts $stream [join [list port $clock_name - - - rise $port_arrival $port_slew rise $port_arrival $port_slew \
  [get_full_name $port_net] [get_property $port_net capacitance] [get_property $port_net wire_capacitance] \
  [expr {[llength [get_fanout -from $port -flat -pin_levels 1]] - 1}] 0] "\t"]

# Walk the tree from each driver to its loads
set stages 0
set sinks 0
set others 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry driver_pin driver_name edge driver_arrival driver_net
  set net_name [get_full_name $driver_net]
  foreach load [get_fanout -from $driver_pin -flat -pin_levels 1] {
    set load_name [get_full_name $load]
    if {$load_name eq [get_full_name $driver_pin]} continue
    set instance [get_cells -of_objects $load]
    set cell [get_property $instance ref_name]
    set arrival [value $load arrival $edge]
    set slew [value $load slew $edge]

    # End the path at a register or memory clock pin
    if {[dict exists $sink_pins $load_name]} {
      puts $stream [join [list sink $load_name $cell $driver_name $net_name $edge $arrival $slew] "\t"]
      incr sinks
      continue
    }

    # Follow a cell whose output carries the clock, and list any other load
    set outputs {}
    foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
      if {[carries_clock $pin]} {
        lappend outputs $pin
      }
    }
    if {![llength $outputs] || ![carries_clock $load]} {
      puts $stream [join [list other $load_name $cell $driver_name $net_name $edge $arrival $slew] "\t"]
      incr others
      continue
    }
    set instance_name [get_full_name $instance]
    set out_edge [expr {[get_property $instance is_inverter] ? [other_edge $edge] : $edge}]
    set gate [get_property $instance is_clock_gate]
    foreach output $outputs {
      set out_net [get_nets -of_objects $output]
      set out_arrival [value $output arrival $out_edge]
      set fanout [expr {[llength [get_fanout -from $output -flat -pin_levels 1]] - 1}]
      puts $stream [join [list stage $instance_name $cell $driver_name $net_name $edge $arrival $slew $out_edge \
        $out_arrival [value $output slew $out_edge] [get_full_name $out_net] [get_property $out_net capacitance] \
        [get_property $out_net wire_capacitance] $fanout $gate] "\t"]
      lappend queue [list $output $instance_name $out_edge $out_arrival $out_net]
    }
    incr stages
  }
}
close $stream

puts "clock_trace: $stages stages, $sinks sinks and $others other loads of $clock_name, written to $table_path"
if {!$sinks} {
  puts "clock_trace: FAIL no clock pin is reached from $clock_name"
  exit 1
}
