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

# Write the abstract once, with the slow model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: abstract $views/$design.lef"
}
