# Synthesis of one level

# Settings from the make recipe
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries: standard cells first, since the first sets the units
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEF)
set_thread_count $::env(SYNTH_THREADS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source, with its own polarity
# Sign-off's RTL check pairs registers by name, so constant or equal ones must not be dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackboxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$blackboxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cell_usage.txt
report_checks -path_count 5 > $out/synth_paths.txt

# Write
write_netlist $out/$top.v
write_register_record $out/synth_registers.tsv
