# lre_top layout settings

source [file join [file dirname [info script]] .. common.tcl]

set design lre_top
set read_store_master fakeram7_256x256
set buffer_master fakeram_256x64
set partition_master lre_partition
set macro_masters [list $read_store_master $buffer_master]
set extra_lefs [list [env_required PARTITION_LEF]]
set extra_libs [env_value PARTITION_LIB ""]

# Floorplan
set utilization [env_value UTILIZATION 62]
set core_margin 1.08
set site_name asap7sc7p5t
set band 10.0
set channel 12.0
set partition_count 4
set partition_index_pattern {([0-9]+)$}
set store_index_pattern {\[([0-9]+)\]}
set west_strip 17.28
set spine_channel 19.44
set stack_gap 0.48
set macro_halo 2.16
set macro_halo_vertical 1.08
set min_row_width 14.0
set slice_box_width 16.2
set tap_cell TAPCELL_WITH_FILLER_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 8
set lockup_latch DLLx2_ASAP7_75t_R
set synchronizer_stages {sync_stage1 sync_stage2}

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set north_pins {s_axis_read_*}
set south_pins {m_axis_hap_*}
set west_pins {core_clk core_rst_n apb_clk apb_rst_n apb_p* scan_*}

# Power grid
set strap_pitch 5.4
set m7_pitch 10.8
set mesh_pitch 21.6

# Placement
set place_density [env_value PLACE_DENSITY 0.70]

# Clock tree and repair
# The strongest buffers drive the trunk, which runs the length of the strip
# to u_part3 and sets the latency of the whole top.
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set hold_margin 0

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
