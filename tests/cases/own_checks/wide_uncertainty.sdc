# Core router constraints with 6 ns of setup uncertainty, which leaves negative setup slack

source constraints/core_router_func.sdc
set_clock_uncertainty -setup 6.0 [get_clocks clk]
