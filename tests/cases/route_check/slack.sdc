# The partition's constraints with 100 ps of setup uncertainty, which the layout was not built for
source constraints/lre_partition.sdc
set_clock_uncertainty -setup 100 [get_clocks core_clk]
