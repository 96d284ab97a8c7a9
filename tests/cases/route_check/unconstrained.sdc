# The partition's constraints with hap_valid left without an output delay, hap_ready without an input
# delay, and the register of hap_last without a clock
source constraints/lre_partition.sdc
unset_output_delay -clock core_clk [get_ports hap_valid]
unset_input_delay -clock core_clk [get_ports hap_ready]
set_case_analysis 0 [get_pins {u_hap_tx.hap_last$_SDFFE_PP0P_/CLK}]
