# lre_partition layout settings

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. strip.tcl]

set design lre_partition
set node_table_master fakeram_256x128
set edge_count_master fakeregfile_128x64
set score_master fakeram_256x64
set macro_masters [list $node_table_master $edge_count_master $score_master]
set extra_lefs {}
set view_libs {}

# Floorplan
set utilization [env_value UTILIZATION 62]
set frozen_core_size {208.224 189.540}
set site_name asap7sc7p5t
set min_south_strip 7.02
set macro_halo 2.16
set macro_halo_vertical 1.08
set regfile_gap 2.16
set stack_gap 0.48
set regfile_pin_blockage 0.15
set bank_channel 21.6
set min_row_width 14.0
set bank_index_pattern [env_value BANK_INDEX_PATTERN {\[([0-9]+)\]}]
set tap_cell TAPCELL_WITH_FILLER_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 8
set lockup_latch DLLx2_ASAP7_75t_R
# Hops of the clock-order chains longer than this (um) get a buffer of their own.
set scan_hop_buffer BUFx2_ASAP7_75t_R
set scan_hop_reach 20.0
set synchronizer_stages {sync_stage1 sync_stage2}

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set north_pins {core_clk core_rst_n base_valid base_ready base_data* base_last scan_en}
set south_pins {hap_valid hap_ready hap_data* hap_last}
set west_pins {scan_in*}
set east_pins {scan_out*}
set scan_pin_pitch 0.768

# Power grid
set strap_pitch 5.4

# Placement
set place_density [env_value PLACE_DENSITY 0.70]

# Clock tree and repair
# The strongest buffers drive the trunk and the first levels of the tree.
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# Hold inside the partition reads a few ps worse in flat timing than alone,
# so the partition keeps that much hold slack (ps).
set hold_margin 6
# Inputs keep 8 ps more, as their hold read up to 7 ps worse on extracted
# wires than in the flow.
set input_hold_margin 8

# LVT cells go back to RVT after repair on the global routes wherever their
# paths keep this setup slack (ps). Release 1.0's top lost 6 ps from global
# routes to sign-off, and the partition gained 9.
set recovery_slack 30.0

# Routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# ECO
# The ECO times both modes on sign-off's parasitics and mends what misses
# these margins (ps), over the SDC's uncertainties. On the same layout the
# 20 worst endpoints of each class read at most 1.4 ps more slack in the
# flow's timer than in sign-off's (hold at the ports, at SS), so each margin
# is 2 ps. They leave out the hold that flat timing needs, which repair
# keeps above.
set eco_rounds 3
set eco_modes {func shift}
set eco_setup_margin 2.0
set eco_hold_margin 2.0
# A hold buffer goes only where setup has room for it and a wire.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_buffer_setup_cost 30.0
