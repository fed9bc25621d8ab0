# Placement checks and timing

set reports $::env(CHECK_REPORTS)
file mkdir $reports
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check: FAIL $message"
}

# Load the placed design at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the constraints for unconstrained endpoints and other gaps
check_setup -verbose > $reports/check_setup.txt
set gaps [string trim [read [set channel [open $reports/check_setup.txt]]]]
close $channel
if {$gaps ne ""} {
  fail "constraints have gaps (check_setup):\n$gaps"
} else {
  puts "check: constraints complete, check_setup reports nothing"
}

# Check that the placement is legal
check_placement -verbose -report_file_name $reports/check_placement.txt
if {[file exists $reports/check_placement.txt] && [file size $reports/check_placement.txt] > 0} {
  fail "illegal placement, see $reports/check_placement.txt"
} else {
  puts "check: placement legal"
}

# Check each macro: placed, fixed in place, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macros found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  puts [format "check: macro %s %s %s at (%.2f %.2f)" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Check the supplies: every supply pin on VDD or VSS, and each grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not on their supply"
} else {
  puts "check: every supply pin is on VDD or VSS"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.txt} message]} {
    fail "supply $net is not connected in one piece: $message"
  }
}

# Check that scan enable reaches its pins through a buffer tree
set fanout_limit 8
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set enable_pins 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enable_pins
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "check: scan enable tree of $buffers buffers reaches $enable_pins enable pins, largest fanout $widest"
if {$buffers == 0 || $widest > $fanout_limit} {
  fail "scan enable has no buffer tree within a fanout of $fanout_limit"
}

# Report slack at the slow corner with ideal clocks
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_fast.txt
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set period [get_property [get_clocks clk] period]
set figures [open $reports/place_timing.txt w]
puts $figures [format "period_ns %.3f" $period]
puts $figures [format "setup_wns_slow_ns %.3f" $setup_wns]
puts $figures [format "setup_tns_slow_ns %.3f" $setup_tns]
puts $figures [format "hold_wns_fast_ns %.3f" $hold_wns]
close $figures
puts [format "check: setup at the slow corner, WNS %.3f ns, TNS %.3f ns; hold at the fast corner before repair %.3f ns" \
  $setup_wns $setup_tns $hold_wns]

# Write the layout and netlist for sign-off's early run and the equivalence check
write_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: all placement checks pass"
