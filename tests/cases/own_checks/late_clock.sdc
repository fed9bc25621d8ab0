# Cluster constraints with 4 ns of source latency on clk, which puts every sink over the insertion limit

source constraints/pleione_er_func.sdc
set_clock_latency -source 4.0 [get_clocks clk]
