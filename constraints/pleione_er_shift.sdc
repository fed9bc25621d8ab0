# Pleione-ER cluster top, scan shift mode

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
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Sign-off holds test_mode at 1, so the reset synchronizers are bypassed. scan_en stays free and is timed as the
# 16 ns input below, since it switches between shift and capture.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports test_mode]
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
set_load 0.010 $mesh_outputs
set_load 0.010 $array_outputs
set_load 0.010 $register_outputs
set_load 0.010 $clk_scan_outputs
set_load 0.010 $reg_clk_scan_outputs

# Port timing reference
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# Mesh ports
set mesh_inputs [get_ports {mesh_*_in_flit[*] mesh_*_in_valid mesh_*_out_credit}]
set_input_delay {*}$clk_outside -max 16.0 $mesh_inputs
set_input_delay {*}$clk_outside -min 0.0 $mesh_inputs
set_output_delay {*}$clk_outside -max 16.0 $mesh_outputs
set_output_delay {*}$clk_outside -min 0.0 $mesh_outputs

# Neuron array ports
set array_inputs [get_ports {array*_spike_id[*] array*_spike_valid array*_syn_ready}]
set_input_delay {*}$clk_outside -max 16.0 $array_inputs
set_input_delay {*}$clk_outside -min 0.0 $array_inputs
set_output_delay {*}$clk_outside -max 16.0 $array_outputs
set_output_delay {*}$clk_outside -min 0.0 $array_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_outside -max 16.0 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 16.0 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $register_outputs

# Test ports
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 16.0 $test_controls
set_input_delay {*}$clk_outside -min 0.0 $test_controls
set_input_delay {*}$clk_outside -max 16.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
# The chain on reg_clk takes scan_en, a clk input, across into reg_clk. The crossing bound of P below cannot hold a
# path behind a 16 ns input, so sign-off holds that chain's 87 scan enables at 1, as while it shifts.
# A netlist from before the scan swap has no SCE pins, so none is held there.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set reg_clk_enables {}
    foreach register [get_cells [all_registers -clock reg_clk]] {
        set enable "[get_full_name $register]/SCE"
        if {[get_pins -quiet $enable] ne ""} {
            lappend reg_clk_enables $enable
        }
    }
    if {[llength $reg_clk_enables]} {
        set_case_analysis 1 [get_pins $reg_clk_enables]
    }
}
set_input_delay {*}$reg_clk_outside -max 16.0 $reg_clk_scan_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $reg_clk_scan_inputs
set_output_delay {*}$clk_outside -max 16.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_output_delay {*}$reg_clk_outside -max 16.0 $reg_clk_scan_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $reg_clk_scan_outputs

# Asynchronous resets
set reset_inputs [get_ports {rst_n reg_rst_n}]
# rst_n and reg_rst_n assert without a clock. In shift they reach every reset
# pin through the test_mode bypass, and that wire is bounded below one
# functional clk period as in the functional mode.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
# Assertion is asynchronous and release is synchronized or held off during
# shift, so no hold relation exists at the reset ports.
set_false_path -hold -from $reset_inputs

# Register port crossing
# The bounds name the two clocks rather than their registers, because the scan
# swap rebuilds every flop and would leave a register list empty.
# clk and reg_clk stay asynchronous in shift. Every chain shifts in one
# domain, so the only crossings are the register port's, bounded as in the
# functional mode: the request level and held request cross into clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level and held read data cross into reg_clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous clocks have no hold relation across the crossing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same for the direction from clk to reg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
