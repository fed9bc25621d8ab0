# Flat timing across the hierarchy

source [file join [file dirname [info script]] load_flat.tcl]

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set label [flat_label $mode $corner]
load_flat $corner $mode

# Judge setup and hold over every endpoint
set failures 0
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "flat_timing: FAIL cannot run, no $check slack at $label"
    exit 2
  }
  puts [format "flat_timing: %s %s worst slack %.3f ns" $label $check $slack]
  if {$slack < 0} {
    incr failures
    report_checks -path_delay $side -group_path_count 3 -format end
    report_checks -path_delay $side -fields {slew capacitance} -digits 3
    puts [format "flat_timing: FAIL %s %s slack %.3f ns is negative" $label $check $slack]
  }
}

if {$failures} {
  exit 1
}
puts "flat_timing: PASS $label"
