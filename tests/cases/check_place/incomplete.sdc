# Core router constraints with gaps

# Clock
create_clock -name clk -period 10.0 [get_ports clk]

# Inputs only, one of them misspelled
set_input_delay -clock clk -max 4.0 [get_ports {link_tag[*] link_tag_valid cfg_req cfg_write}]
set_input_delay -clock clk -max 4.0 [get_ports link_tag_ready]
