# Pleione-ER cluster top, functional mode

source /opt/signoff/sdc.tcl

# Functional clk period of the speed grade: 8 ns where the 125 MHz grade file was read just before this file,
# else 10 ns (100 MHz). The setting is dropped here, so it holds for this read only.
if {[info exists ::pleione_clk_period_ns]} {
    set clk_period $::pleione_clk_period_ns
    unset ::pleione_clk_period_ns
} else {
    set clk_period 10.0
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# test_mode is static in this mode, so the flow holds it at 0 as sign-off does. Sign-off holds scan_en at 0 as
# well. The flow leaves scan_en free, so that its hold is repaired, but not its setup: scan_en switches in the
# shift mode alone, where sign-off times it with 24 ns of the 40 ns cycle. At this mode's 4 ns the flow built a
# tree of 600 buffers in 20 levels into the partitions' scan_en pins and still missed by 0.09 ns at 8 ns.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# Scan chains 0 to 19 shift on clk, chain 20 on reg_clk
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set reg_clk_scan_inputs [get_ports {scan_in[20]}]
set reg_clk_scan_outputs [get_ports {scan_out[20]}]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
set mesh_outputs [get_ports {mesh_*_out_flit[*] mesh_*_out_valid mesh_*_in_credit}]
set array_outputs [get_ports {array*_spike_ready array*_syn_word[*] array*_syn_valid}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_load 0.020 $mesh_outputs
set_load 0.010 $array_outputs
set_load 0.020 $register_outputs
set_load 0.010 $clk_scan_outputs
set_load 0.010 $reg_clk_scan_outputs

# Port timing reference
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# Mesh ports
set mesh_inputs [get_ports {mesh_*_in_flit[*] mesh_*_in_valid mesh_*_out_credit}]
set_input_delay {*}$clk_outside -max 4.0 $mesh_inputs
set_input_delay {*}$clk_outside -min 0.0 $mesh_inputs
set_output_delay {*}$clk_outside -max 4.0 $mesh_outputs
set_output_delay {*}$clk_outside -min 0.0 $mesh_outputs

# Neuron array ports
set array_inputs [get_ports {array*_spike_id[*] array*_spike_valid array*_syn_ready}]
set_input_delay {*}$clk_outside -max 3.5 $array_inputs
set_input_delay {*}$clk_outside -min 0.0 $array_inputs
set_output_delay {*}$clk_outside -max 3.5 $array_outputs
set_output_delay {*}$clk_outside -min 0.0 $array_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_outside -max 16.0 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 16.0 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $register_outputs

# Test ports
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 4.0 $test_controls
set_input_delay {*}$clk_outside -min 0.0 $test_controls
set_input_delay {*}$clk_outside -max 4.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_input_delay {*}$reg_clk_outside -max 4.0 $reg_clk_scan_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $reg_clk_scan_inputs
set_output_delay {*}$clk_outside -max 4.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_output_delay {*}$reg_clk_outside -max 4.0 $reg_clk_scan_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $reg_clk_scan_outputs

# Asynchronous resets
set reset_inputs [get_ports {rst_n reg_rst_n}]
# rst_n and reg_rst_n assert without a clock and are released through
# two-stage synchronizers, so only the wire to the first stages (and to every
# reset pin through the test_mode bypass) is bounded, below one clk period.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
# Assertion is asynchronous and release is synchronized, so no hold relation
# exists at the reset ports.
set_false_path -hold -from $reset_inputs

# Register port crossing
# The bounds name the two clocks rather than their registers, because the scan
# swap rebuilds every flop and would leave a register list empty.
# The request level and the held request (address, data, write) leave reg_clk
# registers and are captured on clk only after the request level has passed a
# two-stage synchronizer. Bounding them below one clk period keeps the held
# request settled before the synchronized level can capture it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level and the held read data cross back the same way and are
# captured on reg_clk only after the synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so a crossing has no hold relation. The
# synchronizers and the capture after the synchronized level make it safe.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same reasoning for the direction from clk to reg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
