# Stage figures of the partition

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take parasitics from the most advanced source at hand
set source $::env(STAGE_PARASITICS)
if {$source in {placement global_routing}} {
  estimate_parasitics -$source
} else {
  read_spef $source
}

# Report slack at each corner
foreach corner {slow fast} {
  puts "stage: $corner corner, setup and recovery"
  report_check_types -scenes $corner -max_delay -recovery -format slack_only
  puts "stage: $corner corner, hold and removal"
  report_check_types -scenes $corner -min_delay -removal -format slack_only
}
report_tns -max
report_tns -min

# Report the clock tree
report_clock_latency -corner slow
report_clock_skew -corner slow
report_clock_skew -corner fast

# Report limits and utilization
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
