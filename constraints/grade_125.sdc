# Pleione-ER 125 MHz speed grade
#
# Read just ahead of a level's functional or shift constraints. The file that follows takes this as the functional
# clk period: the clk period in the functional mode, and the bound of the register-port crossings and of the
# asynchronous reset inputs in both modes. It then drops the setting, so every read of a level's constraints
# without this file ahead of it gives the 100 MHz grade (10 ns).
set ::pleione_clk_period_ns 8.0
