# Incremental routing of an edited database

source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Record the pins of every net and the place of every cell in the start database
# ECO_START is the path of the routed database that the edits started from. An edit step in an earlier session
# leaves no record of what it changed, so the two databases are compared here, the start read first and then
# replaced by the edited one.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set ends [lmap term [$net getBTerms] {$term getName}]
    foreach iterm [$net getITerms] {
      lappend ends [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
read_db $::env(ECO_START)
set start_pins [net_pins [ord::get_db_block]]
set start_places [cell_places [ord::get_db_block]]
odb::dbChip_destroy [[ord::get_db] getChip]

# Load the edited database
# ECO_ROUTE_INPUT and ECO_SDC name the edited database and the constraints in the flow variant's results
# folder. The result is 6_1_fill.odb with a copy of the constraints as 6_1_fill.sdc, which the flow's final
# report and GDS merge take.
set input [setting ECO_ROUTE_INPUT 6_0_spares.odb]
set sdc [setting ECO_SDC 6_0_start.sdc]
load_design $input $sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
puts "eco route: [$block getName], $input against $::env(ECO_START)"

# Report the worst slack at each corner
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco route: %s, %s corner, setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Time the start with sign-off's parasitics where given
# ECO_SPEF lists CORNER=FILE pairs, such as slow=build/signoff/NAME/parasitics/slow_1p08V_125C.spef. Nets that
# the edits added have none, so these figures are the start's.
foreach pair [setting ECO_SPEF ""] {
  lassign [split $pair =] corner file
  read_spef -corner $corner $file
}
if {[setting ECO_SPEF ""] ne ""} {
  report_slack "start, sign-off parasitics"
}

# Open the incremental route
remove_fillers
global_route -start_incremental

# Find the nets whose pins changed or moved
# A net is new, has other pins than at the start, or has a pin on a cell that moved, flipped or changed size.
set moved_cells {}
dict for {name place} [cell_places $block] {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    dict set moved_cells $name 1
  }
}
set changed {}
set new_nets 0
dict for {name ends} [net_pins $block] {
  if {![dict exists $start_pins $name]} {
    incr new_nets
    lappend changed $name
    continue
  }
  if {[dict get $start_pins $name] ne $ends} {
    lappend changed $name
    continue
  }
  foreach end $ends {
    if {[dict exists $moved_cells [lindex $end 0]]} {
      lappend changed $name
      break
    }
  }
}

# Destroy their wires and hand them to the global router
# Each pin is connected again inside the incremental window, which marks its net for rerouting.
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco route: rerouting [llength $changed] nets, $new_nets new, $destroyed with their wires destroyed,\
  [dict size $moved_cells] cells new or moved"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_route_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

# Route in detail with the flow's options
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Repair antennas on the rerouted nets, at most three rounds
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_route_antennas.log]
set report [open $::env(REPORTS_DIR)/6_0_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set unrouted 0
set undriven 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
  set drivers [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  foreach term [$net getBTerms] {
    if {[$term getIoType] ne "OUTPUT"} {
      incr drivers
    }
  }
  if {$drivers == 0 && [$net getITermCount] > 0} {
    incr undriven
  }
}
puts "eco route: $violations routing violations, $antennas antenna violations after $rounds rounds of repair,\
  $unrouted nets unrouted"

# Count the nets that an edit left without a driver
# Routing cannot mend them, so they are reported for the edit step and left to sign-off's structure check.
puts "eco route: $undriven nets with loads and no driver"

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result
# The flow's final report extracts it and gives the stage's slack.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco route: wrote $::env(RESULTS_DIR)/6_1_fill.odb and 6_1_fill.sdc"

if {$violations || $antennas || $unrouted} {
  error "eco route: the routed database has $violations routing violations, $antennas antenna violations and\
    $unrouted unrouted nets"
}
