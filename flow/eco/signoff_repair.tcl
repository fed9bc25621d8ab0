# Timing repair of a routed database, timed as sign-off

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_REPAIR_HOOK)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Load the routed database
# REPAIR_INPUT and REPAIR_SDC name the database and constraints in the flow variant's results folder, and
# REPAIR_OUTPUT the database that this stage writes there.
set input [setting REPAIR_INPUT 6_0_start.odb]
set output [setting REPAIR_OUTPUT 6_0_repaired.odb]
load_design $input [setting REPAIR_SDC 6_0_start.sdc]
set_propagated_clock [all_clocks]

# Time it as sign-off does
# The kit's extraction rules are nominal, so the wire capacitance is scaled by 1.12 for the slow corner and by
# 0.88 for the fast one, and cells take 5% of on-chip variation. The flow's own repair ran on global-route
# estimates, which read long nets of weak gates up to 0.7 ns better than this.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[file rootname $output].spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled $::env(RESULTS_DIR)/[file rootname $output]_$corner.spef
  exec $::env(ECO_PYTHON) $::env(FLOW_ROOT)/flow/common/scale_spef.py \
    --input $::env(RESULTS_DIR)/[file rootname $output].spef --output $scaled --factor $factor
  read_spef -corner $corner $scaled
}
set_timing_derate -late 1.05
set_timing_derate -early 0.95
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "signoff repair: %s, %s corner, setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_slack "routed"
report_checks -path_delay max -group_path_count 5 -format end

# Resize and buffer, with every cell and the clock tree kept in place
remove_fillers
repair_timing -setup -setup_margin [setting REPAIR_SETUP_MARGIN 0.3] {*}$::eco_repair_options
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_repair_options

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
report_slack "repaired, before routing"
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/$output
puts "signoff repair: wrote $::env(RESULTS_DIR)/$output"
