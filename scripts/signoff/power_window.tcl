# Standard-cell power over one window of a dump

source [file join [file dirname [info script]] load_flat.tcl]

set corner [setting FLAT_CORNER typ]
load_flat $corner func

# Read the window's activity
set dump [setting POWER_VCD]
must_exist $dump
set scope [setting POWER_SCOPE]
set begin [setting POWER_BEGIN]
set end [setting POWER_END]
puts "power_window: $dump, scope $scope, from $begin to $end"
read_vcd -scope $scope -begin_time $begin -end_time $end $dump

# Add up the standard-cell groups, macros and pads left out
with_output_to_variable text {report_power -format json -digits 6}
set report [open [setting POWER_REPORT] w]
puts $report $text
close $report
foreach group {Sequential Combinational Clock Macro} {
  set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $group]
  if {![regexp $pattern $text -> value]} {
    puts "power_window: FAIL cannot run, report_power gave no $group group"
    exit 2
  }
  set power($group) $value
}
set cells [expr {$power(Sequential) + $power(Combinational) + $power(Clock)}]
puts [format "power_window: standard cells %.6e W, macros %.6e W" $cells $power(Macro)]
puts [format "power_window: CELLS %.9e" $cells]
