# Clock-path slew

source [file join [file dirname [info script]] load_flat.tcl]

# Find the limit in the constraints
set limits {}
foreach sdc [setting CLOCK_SLEW_SDCS] {
  must_exist $sdc
  set channel [open $sdc]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      if {![regexp {\s(\d+\.?\d*)\s} "$line " -> value]} {
        puts "clock_slew: FAIL cannot read the limit in $sdc: $line"
        exit 2
      }
      puts "clock_slew: $sdc limits clock-path slew to $value ns"
      lappend limits $value
    }
  }
  close $channel
}
if {![llength $limits]} {
  puts "clock_slew: no SDC sets a clock-path slew limit (set_max_transition -clock_path), so nothing is measured"
  puts "clock_slew: PASS with no limit set"
  exit 0
}
set limit [tcl::mathfunc::min {*}$limits]

# Read every pin of the tree
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
load_flat $corner $mode
set worst 0.0
set worst_pin ""
set count 0
set over 0
foreach pin [get_pins -hierarchical -filter "is_hierarchical==0" *] {
  if {![sta::is_clock $pin]} continue
  incr count
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
if {!$count} {
  puts "clock_slew: FAIL cannot run, no clock pin found at $corner $mode"
  exit 2
}
puts [format "clock_slew: %s %s: %d clock pins, worst %.3f ns at %s" $mode $corner $count $worst $worst_pin]
if {$over} {
  puts [format "clock_slew: FAIL %d pins over %.3f ns at %s %s" $over $limit $mode $corner]
  exit 1
}
puts "clock_slew: PASS $mode $corner"
