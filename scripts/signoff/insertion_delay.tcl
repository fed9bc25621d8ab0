# Clock insertion delay

source [file join [file dirname [info script]] load_flat.tcl]
load_flat slow func

set clock_port [setting INSERTION_CLOCK clk]
set limit [setting INSERTION_LIMIT_NS]
set pin_limit [setting INSERTION_PIN_LIMIT_NS 0]
set inside_limit [setting INSERTION_INSIDE_LIMIT_NS 0]
set failures 0

# Collect the sinks of the clock: register and SRAM clock pins
# A spare flop's clock pin is held at a constant and carries no clock, so it is no sink.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} continue
  if {[lsearch -exact [get_property $clocks full_name] $clock_port] >= 0} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  puts "insertion_delay: FAIL cannot run, no clock pin is reached from $clock_port"
  exit 2
}

# Take each sink's late arrival of the rising edge
set worst 0.0
set worst_pin ""
set by_instance {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "insertion_delay: FAIL cannot run, no arrival at [get_full_name $pin]"
    exit 2
  }
  set name [get_full_name $pin]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin $name
  }
  set top [lindex [split $name /] 0]
  if {[dict exists $by_instance $top]} {
    dict set by_instance $top [expr {max([dict get $by_instance $top], $arrival)}]
  } else {
    dict set by_instance $top $arrival
  }
}
puts [format "insertion_delay: %d sinks of %s, longest %.3f ns at %s" [llength $sinks] $clock_port $worst $worst_pin]
if {$worst > $limit} {
  puts [format "insertion_delay: FAIL %.3f ns is over %.1f ns" $worst $limit]
  incr failures
}

# Split the delay at each partition's first clock loads
# The arrival there includes the partition's own wire from its clock pin, so the top's share reads high
# and the inside share low; the partition is also judged alone against the inside limit.
foreach instance [get_cells -filter "is_hierarchical==1" *] {
  set name [get_full_name $instance]
  set first_loads [get_pins -of_objects [get_nets $name/$clock_port] -filter "direction==input"]
  set first_loads [lsearch -all -inline -not [get_full_name $first_loads] "$name/$clock_port"]
  if {![llength $first_loads]} {
    puts "insertion_delay: FAIL cannot run, no load of $name/$clock_port"
    exit 2
  }
  set pin_arrival 0.0
  foreach load $first_loads {
    set pin_arrival [expr {max($pin_arrival, [get_property [get_pins $load] arrival_max_rise])}]
  }
  set inside [expr {[dict get $by_instance $name] - $pin_arrival}]
  puts [format "insertion_delay: %s: %.3f ns to its first clock loads, %.3f ns more inside" $name $pin_arrival $inside]
  if {$pin_limit > 0 && $pin_arrival > $pin_limit} {
    puts [format "insertion_delay: FAIL %s clock pin at %.3f ns, over %.1f ns" $name $pin_arrival $pin_limit]
    incr failures
  }
  if {$inside_limit > 0 && $inside > $inside_limit} {
    puts [format "insertion_delay: FAIL %s inside share %.3f ns, over %.1f ns" $name $inside $inside_limit]
    incr failures
  }
}

if {$failures} {
  exit 1
}
puts "insertion_delay: PASS"
