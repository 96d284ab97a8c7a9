# The partition's constraints with a second hold delay on hap_ready that counts from the ideal clock
source constraints/lre_partition.sdc
set_input_delay -10 -clock core_clk -min -add_delay [get_ports hap_ready]
