# Core router pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find the logic column east of the macros
set column_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_right [expr {max($column_right, [$core xMin] + [[$inst getMaster] getWidth])}]
  }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set logic_left [expr {$column_right / double($dbu) + $halo_x}]
set east [expr {[$die xMax] / double($dbu)}]
puts [format "pins: logic column from %.2f um to %.2f um" $logic_left $east]

# Neuron array on the north edge above the logic column
set array_pins [get_ports {array_*}]
set_io_pin_constraint -region top:[format %.2f $logic_left]-[format %.2f [expr {$east - 10.0}]] -pin_names $array_pins

# Link, configuration, test, reset and clock on the south edge at the east corner
set south_pins [get_ports {link_* cfg_* scan_* rst_n clk}]
set_io_pin_constraint -region bottom:[format %.2f [expr {$east - 320.0}]]-[format %.2f [expr {$east - 10.0}]] \
  -pin_names $south_pins

# Keep each bus together in bit order
foreach bus {array_spike_id array_syn_word link_tag link_event cfg_addr cfg_wdata cfg_rdata scan_in scan_out} {
  set bits {}
  for {set bit 0} {[llength [get_ports -quiet "${bus}\[$bit\]"]]} {incr bit} {
    lappend bits "${bus}\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $bits
}

# Keep every signal pin of release 1.1
# The constraints above let the I/O placer choose spots from the placement, which moves with the netlist. The
# partition's pins are frozen since release 1.1, so each is placed and fixed here where that release had it, and
# the placer keeps them.
source [file join [file dirname [info script]] pins_release_1.1.tcl]
