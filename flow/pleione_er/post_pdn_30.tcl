# Release 3.0 top: the grid's edge ends, then the spare groups on the rows, before placement
set post_pdn_dir [file dirname [file normalize [info script]]]
source $post_pdn_dir/pdn_edges.tcl
source $post_pdn_dir/spares_floorplan.tcl
