# Resolved constraints read back

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the copy without the mode variable, as the chip will
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(HANDOFF_SDC_OUT)
set_propagated_clock [all_clocks]

# Report the slack that the copy gives
with_output_to_variable setup {report_worst_slack -max -digits 4}
with_output_to_variable hold {report_worst_slack -min -digits 4}
if {![regexp {worst slack max (\S+)} $setup -> setup_slack] || ![regexp {worst slack min (\S+)} $hold -> hold_slack]} {
  puts "read_sdc: FAIL no worst slack in the reports"
  exit 1
}
puts "read_sdc: $::env(HANDOFF_MODE) copy slack setup $setup_slack hold $hold_slack"
check_setup -verbose
