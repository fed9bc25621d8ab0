# Partition timing and abstract views

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set design $::env(VIEW_DESIGN)

# Read one corner only
# With several corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses above.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Time the routed partition from its constraints
# The constraints come without set_driving_cell, since the model would otherwise count the port driver into its arcs.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the timing model
# The model carries the tree's insertion delay, and the source latency stays with the top.
set_clock_latency -source 0 [all_clocks]
puts "views: $corner model of $design from $::env(VIEW_ODB)"
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Write the top flow's copy of the model for the tree builder
# The tree builder takes a block's clock pin as a sink whose insertion delay is the model's latest internal
# latency (max_clock_tree_path at zero slew), and clocks the top's registers that much after the pin. The registers
# of the memory skew groups (clock nets named skew_*, flow/common/macro_skew.tcl) are clocked late on purpose, so in
# this copy that latency is lowered to the mean latency of the clock's other sinks, and the top's registers are
# clocked with the bulk of the partition's registers. Every timing arc is the model's own; sign-off and the
# hand-off read the model itself.
set tree_clock [expr {[info exists ::env(VIEW_TREE_CLOCK)] ? $::env(VIEW_TREE_CLOCK) : "clk"}]
set latest ""
set outside {}
set grouped 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [lsearch -exact [get_full_name $clocks] $tree_clock] < 0} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "views: FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  if {[string match skew_* [get_full_name [get_nets -of_objects $pin]]]} {
    incr grouped
  } else {
    lappend outside $arrival
  }
}
if {![llength $outside]} {
  puts "views: FAIL no sink of $tree_clock outside the skew groups"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
set lower [expr {$latest - $mean}]
set file [open $views/${design}_$corner.lib]
set lines [split [read $file] "\n"]
close $file
set arcs 0
set tables 0
set left 0
set edited {}
foreach line $lines {
  if {[regexp {timing_type : max_clock_tree_path;} $line]} {
    incr arcs
    set left 2
  } elseif {$left > 0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value - $lower}]}] ,]
    set line "$head$numbers$tail"
    incr tables
    incr left -1
  }
  lappend edited $line
}
if {$arcs != 1 || $tables != 2} {
  puts "views: FAIL expected one max_clock_tree_path arc with two tables, found $arcs arcs and $tables tables"
  exit 1
}
set file [open $views/${design}_${corner}_tree.lib w]
puts -nonewline $file [join $edited "\n"]
close $file
puts [format "views: tree copy %s_%s_tree.lib, latest sink %.3f ns, mean of %d sinks outside %d grouped %.3f ns,\
  max_clock_tree_path lowered by %.3f ns" $design $corner $latest [llength $outside] $grouped $mean $lower]

# Write the abstract once, with the slow model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: abstract $views/$design.lef"
}
