# Timing repair of the patch on the routed, extracted database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT)/flow/eco/keep_start.tcl
source $::env(ECO_REPAIR_HOOK)
load_design 6_1_fill.odb 6_0_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set start [read_start_cells $::env(RESULTS_DIR)/start_cells.txt]

# Time the routed patch as sign-off does
# The kit's extraction rules are nominal, so the wire capacitance is scaled by 1.12 for the slow corner and by
# 0.88 for the fast one, and cells take 5% of on-chip variation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_repair.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec $::env(ECO_PYTHON) $::env(FLOW_ROOT)/flow/common/scale_spef.py --input $::env(RESULTS_DIR)/6_1_repair.spef \
    --output $::env(RESULTS_DIR)/6_1_repair_$corner.spef --factor $factor
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_repair_$corner.spef
}
set_timing_derate -late 1.05
set_timing_derate -early 0.95
foreach corner {slow fast} {
  puts [format "eco repair: routed, %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair with the new cells only, then put back any start cell that moved
remove_fillers
# Legalizing around the start cells can move a new cell some rows away, so the repair runs a second time
# on the legal placement.
foreach pass {1 2} {
  hold_start_cells $block $start 1
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) {*}$::eco_repair_options
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_repair_options
  hold_start_cells $block $start 0
  restore_start_cells $block $start "repair pass $pass"
}
foreach corner {slow fast} {
  puts [format "eco repair: repaired, %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $::env(RESULTS_DIR)/6_1_repaired.odb
