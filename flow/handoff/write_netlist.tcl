# Hand-off netlists

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set folder $::env(HANDOFF_DIR)

# Find the cells without a signal pin
# Fill and decap cells go; antenna diodes stay, since the SPEF loads their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] cells without a signal pin left out of the logical netlist"

# Write the logical netlist and the one with supplies for LVS
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_pg.v
puts "netlist: $design into $folder/$design.v and $folder/${design}_pg.v"
