# Arrival and slack of every net of an ECO's start

# Load the routed start with its parasitics at the slow corner
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Write the latest arrival and the setup slack at each net's driver, in ns
set table [open $::env(TIMING_TABLE) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $table "[$net getName]\t$arrival\t[get_property $pin slack_max]"
    incr count
  }
}
close $table
puts "start timing: $count nets, worst setup slack [format %.3f [worst_slack -max]] ns"
