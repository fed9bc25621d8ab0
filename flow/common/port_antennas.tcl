# Antenna diodes at the partition inputs

# Put a diode beside the first gate of every input
# The partition's abstract carries no antenna data, so the top's wire to an input can break the antenna rule at
# the gate behind it while the top's own check passes. A diode there protects the net whatever the top routes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "port antennas: sg13g2_antennanp is not in the libraries"
}
set added 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set name "port_antenna_[incr added]"
    set diode [odb::dbInst_create $block $diode_master $name]
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
puts "port antennas: $added diodes beside the gates that input ports drive"

# Legalize and connect the diodes
detailed_placement
check_placement -verbose
global_connect
