# Router options of the ECO's timing repair

# The router's setup repair can move cells to shorten wires, and close near misses in its last round by
# changing the clock tree. An ECO keeps every start cell and the tree as they are, so both are left out.
set ::eco_repair_options {-skip_cell_moves -skip_last_gasp}
