# Register port paths from the owed acknowledge, flat

source [file join [file dirname [info script]] .. signoff load_flat.tcl]

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set label [flat_label $mode $corner]
load_flat $corner $mode

# Worst path of the cluster
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  puts "port_paths: FAIL cannot run, no setup path at $label"
  exit 2
}
puts [format "port_paths: %s worst setup %.3f ns, %s to %s" $label [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# Paths from each acknowledge_owed register, worst endpoint first
set owed [get_cells u_reg_port.acknowledge_owed*]
if {![llength $owed]} {
  puts "port_paths: FAIL no acknowledge_owed register in the netlist"
  exit 1
}
set paths [find_timing_paths -from $owed -path_delay max -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts [format "port_paths: %s %d endpoints from %d acknowledge_owed registers" $label [llength $paths] [llength $owed]]
foreach path [lrange $paths 0 5] {
  puts [format "port_paths: %s %.3f ns, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -from $owed -path_delay max -fields {slew capacitance fanout} -digits 3
