# Release 3.0 top: antenna diodes, then the clock nets on the upper layers
set pre_grt_dir [file dirname [file normalize [info script]]]
source $pre_grt_dir/antennas.tcl

# Route the clock nets on Metal5 and TopMetal1, whose lower resistance shortens the trunk from the west edge
set_routing_layers -clock Metal5-TopMetal1
