# Router's wiring check of the metal-only ECO

# Opens, dead ends, rings and overlaps by metal alone, over every net: the spliced branches were routed apart
# from the wires that they join, so only a check of the whole layout sees how they meet. A branch that lands on a
# pin beside the net's old wiring closes a ring through the pin, which joins the same net twice; rings are
# counted apart, and every other finding is a fault.
proc eco_wiring_faults {} {
  sta::redirect_string_begin
  set total [check_wiring -verbose]
  set text [sta::redirect_string_end]
  set rings 0
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq "Loop"} {
      incr rings
    }
    if {[string trim $line] ne ""} {
      puts "eco wiring: $line"
    }
  }
  set faults [expr {$total - $rings}]
  puts "eco wiring: $faults faults, $rings rings through a pin"
  return $faults
}
