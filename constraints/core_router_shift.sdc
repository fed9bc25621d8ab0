# Core router constraints, scan shift

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Interfaces
# Shift runs every port at 40 ns, and the cluster gives each port 16 ns of it in this mode, so the partition keeps that.
set functional_ports [get_ports {link_tag[*] link_tag_valid link_event_credit cfg_req cfg_write cfg_addr* cfg_wdata* array_spike_id* array_spike_valid array_syn_ready rst_n}]
set functional_outputs [get_ports {link_tag_credit link_event[*] link_event_valid cfg_ack cfg_rdata* array_spike_ready array_syn_word* array_syn_valid}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Functional ports
set_input_delay {*}$outside -max 16.0 $functional_ports
set_input_delay {*}$outside -min 0.0 $functional_ports
set_output_delay {*}$outside -max 16.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Scan
set_input_delay {*}$outside -max 16.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 16.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
