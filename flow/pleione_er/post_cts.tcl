# Pleione-ER top timing repair after the clock tree

# Read the constraints again on the built tree
# The flow has dropped SDC_FILE by this step, so the path comes under a name of its own. With the tree marked as
# built, the port budgets count from the mean register arrival through a reference pin.
set ::clock_tree_built 1
puts "post cts: reading $::env(TOP_SDC_FILE) on the built tree"
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post cts: before repair, setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Delay the clocks of the registers that capture a memory's output, where the level asks for it
if {[info exists ::env(MACRO_SKEW)] && $::env(MACRO_SKEW) ne ""} {
    source $::env(MACRO_SKEW_TCL)
    build_macro_skew $::env(MACRO_SKEW)
    estimate_parasitics -placement
    puts "post cts: after skew, setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}

# Repair setup and hold at the slow and fast corners
repair_timing_helper

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post cts: after repair, setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
