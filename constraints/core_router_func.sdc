# Core router constraints, functional mode

# Functional clk period of the speed grade: 8 ns where the 125 MHz grade file was read just before this file,
# else 10 ns (100 MHz). The setting is dropped here, so it holds for this read only.
if {[info exists ::pleione_clk_period_ns]} {
    set clk_period $::pleione_clk_period_ns
    unset ::pleione_clk_period_ns
} else {
    set clk_period 10.0
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
# Hold scan_en only in sign-off's modes. The flow leaves it free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Interfaces
# Link and configuration signals are registered on both sides of the boundary, so they keep the top's 4.0 ns.
# Array signals pass the top through port buffers only: the cluster's 3.5 ns plus 1.0 ns for those buffers and the wire.
set link_inputs [get_ports {link_tag[*] link_tag_valid link_event_credit}]
set link_outputs [get_ports {link_tag_credit link_event[*] link_event_valid}]
set config_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_ack cfg_rdata*}]
set array_inputs [get_ports {array_spike_id* array_spike_valid array_syn_ready}]
set array_outputs [get_ports {array_spike_ready array_syn_word* array_syn_valid}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Link and configuration
set_input_delay {*}$outside -max 4.0 [concat $link_inputs $config_inputs]
set_input_delay {*}$outside -min 0.0 [concat $link_inputs $config_inputs]
set_output_delay {*}$outside -max 4.0 [concat $link_outputs $config_outputs]
set_output_delay {*}$outside -min 0.0 [concat $link_outputs $config_outputs]

# Neuron array
set_input_delay {*}$outside -max 4.5 $array_inputs
set_input_delay {*}$outside -min 0.0 $array_inputs
set_output_delay {*}$outside -max 4.5 $array_outputs
set_output_delay {*}$outside -min 0.0 $array_outputs

# Reset
# rst_n comes straight from the top's synchronizer and is timed for recovery and removal.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 4.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
