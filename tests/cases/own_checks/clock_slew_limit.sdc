# Core router constraints with a clock slew limit that the tree cannot meet

source constraints/core_router_func.sdc
set_max_transition -clock_path 0.050 [get_clocks clk]
