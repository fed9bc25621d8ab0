# Database of a metal-only edit

# Load the spliced DEF into a database for the flow's final report and GDS merge
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_FINAL_DEF)
set block [ord::get_db_block]

# Check the antennas of the whole layout, since the router never saw the joined wires together
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log]

# Check that every net's wiring joins its pins, with no open, dead end or ring
source $::env(ECO_WIRING_HOOK)
set wiring [eco_wiring_faults]
puts "metal load: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $antennas antenna violations,\
  $wiring wiring faults"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$antennas || $wiring} {
  error "metal load: $antennas antenna violations and $wiring wiring faults"
}
