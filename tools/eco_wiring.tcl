# Router's wiring check of the metal-only ECO

# Opens, dead ends, rings and overlaps by metal alone, over every net: the spliced branches were routed apart
# from the wires that they join, so only a check of the whole layout sees how they meet.
proc eco_wiring_faults {} {
  return [check_wiring]
}
