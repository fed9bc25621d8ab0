# Branches of a metal-only edit

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal route: $name is not set"
  }
  return $::env($name)
}

# Load the scratch layout
# It holds every cell, the supplies and the branches to route, with every other wire of the window as a blockage.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [setting METAL_SCRATCH_DEF]
set block [ord::get_db_block]

# Route on Metal2 to Metal4, as the flow does below Metal5, with Metal1 for pin access alone
set_routing_layers -signal Metal2-Metal4
global_route -congestion_report_file [setting METAL_REPORTS]/metal_route_congestion.rpt

set route_args [list -output_drc [setting METAL_REPORTS]/metal_route_drc.rpt -verbose 1 -bottom_routing_layer Metal2 \
  -top_routing_layer Metal4]
foreach {name option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args $option $::env($name)
  }
}
detailed_route {*}$route_args

# Count what is left open
set report [open [setting METAL_REPORTS]/metal_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file [setting METAL_REPORTS]/metal_route_antennas.log]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "metal route: [llength [$block getNets]] nets, $violations routing violations, $antennas antenna violations,\
  $unrouted nets unrouted"
write_def [setting METAL_ROUTED_DEF]
if {$violations || $antennas || $unrouted} {
  error "metal route: the branches are not routed clean"
}
