# The partition's constraints with a hold uncertainty that is no number, which the timer refuses
source constraints/lre_partition.sdc
set_clock_uncertainty -hold eight [get_clocks core_clk]
