# Cluster timing model

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)

# Read one corner of the flat cluster
# With several corners loaded, the fast model would take the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_PARTITION_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design pleione_er

# Annotate the top's wires and each partition's under its instance
read_spef $::env(HANDOFF_TOP_SPEF)
foreach instance $::env(HANDOFF_PARTITIONS) {
  read_spef -path $instance $::env(HANDOFF_PARTITION_SPEF)
}

# Time the routed cluster from its constraints less their drivers
# The model would otherwise count the port driver into its arcs.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the model
# The model carries the tree's insertion delay, and the source latency stays with the chip.
set_clock_latency -source 0 [all_clocks]
puts "model: $corner from [llength [get_cells -hierarchical *]] cells"
report_worst_slack -max
report_worst_slack -min
set model $folder/pleione_er_$corner.lib
write_timing_model -library_name pleione_er_$corner -cell_name pleione_er $model

# Measure the leakage at this corner
with_output_to_variable power {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  puts "model: FAIL no total leakage in the power report"
  exit 1
}

# Take the area from the abstract's outline
set file [open $::env(HANDOFF_LEF)]
set abstract [read $file]
close $file
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} {
  puts "model: FAIL $::env(HANDOFF_LEF) has no SIZE"
  exit 1
}

# Add the supplies, the outline's area and the leakage
# The flat netlist has no supply ports, so the model is written without them.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage : ([0-9.]+);} $text -> voltage
set area [format %.3f [expr {$width * $height}]]
set picowatts [format %.1f [expr {$leakage * 1e12}]]
set pg_pins [join [list \
  "    pg_pin(\"VDD\") \{" "      pg_type : primary_power;" "      voltage_name : \"VDD\";" "    \}" \
  "    pg_pin(\"VSS\") \{" "      pg_type : primary_ground;" "      voltage_name : \"VSS\";" "    \}"] "\n"]
set edits [regsub {(nom_voltage : [0-9.]+;\n)} $text "\\1\n  voltage_map(\"VDD\", $voltage);\n  voltage_map(\"VSS\", 0.00);\n" text]
incr edits [regsub {(cell \("pleione_er"\) \{\n)    area : [0-9.]+;\n} $text \
  "\\1    area : $area;\n    cell_leakage_power : $picowatts;\n" text]
incr edits [regsub {(timing_model_type : extracted;\n)} $text "\\1$pg_pins\n" text]
if {$edits != 3} {
  puts "model: FAIL $model took $edits of the 3 edits for supplies, area and leakage"
  exit 1
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "model: $model, area $area um2, leakage $picowatts pW, supplies VDD and VSS at $voltage V"
