# The partition's constraints with an exception that names a register the netlist does not have
source constraints/lre_partition.sdc
set_false_path -to [get_pins {u_hap_tx.hap_valid_reg/D}]
