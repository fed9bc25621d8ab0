# Port timing reference at one corner

set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the source constraints behind the tree, with this corner alone loaded
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$::env(HANDOFF_GRADE_SDC) ne ""} {
  read_sdc $::env(HANDOFF_GRADE_SDC)
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Find the registers that the resolved copy counts from
# The copy names the register nearest the mean arrival at the slow corner. At another corner the tree's delays
# scale, so the mean and that register's arrival are given here for each.
set file [open $::env(HANDOFF_SDC_OUT)]
set text [read $file]
close $file
set found 0
foreach {match clock name} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[info exists seen($clock)]} continue
  set seen($clock) 1
  set pin [get_pins $name]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    puts "port_reference: FAIL $corner $clock has no register arrival"
    exit 1
  }
  puts [format "port_reference: %s %s mean register arrival %.3f ns, reference %s at %.3f ns (%+.3f ns)" \
    $corner $clock $mean $name $arrival [expr {$arrival - $mean}]]
  incr found
}
if {$found != 2} {
  puts "port_reference: FAIL expected references for clk and reg_clk in $::env(HANDOFF_SDC_OUT), found $found"
  exit 1
}
