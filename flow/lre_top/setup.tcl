# lre_top layout settings

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. strip.tcl]

set design lre_top
set partition_master lre_partition
set macro_masters [list $read_store_master $buffer_master]
set extra_lefs [list [env_required PARTITION_LEF]]
set view_libs [dict create SS [env_required PARTITION_SLOW_LIB] FF [env_required PARTITION_FAST_LIB]]

# Floorplan
set utilization [env_value UTILIZATION 62]
set frozen_die_size {1059.696 211.950}
set site_name asap7sc7p5t
set partition_index_pattern {([0-9]+)$}
set store_index_pattern {\[([0-9]+)\]}
set stack_gap 0.48
set macro_halo 2.16
set macro_halo_vertical 1.08
set min_row_width 14.0
set slice_box_width 16.2
set reset_box_width 4.32
set tap_cell TAPCELL_WITH_FILLER_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 8
set lockup_latch DLLx2_ASAP7_75t_R
# Hops of the clock-order chains longer than this (um) get a buffer of their own.
set scan_hop_buffer BUFx2_ASAP7_75t_R
set scan_hop_reach 20.0
set synchronizer_stages {sync_stage1 sync_stage2}


# Power grid
set strap_pitch 5.4
set m7_straps_per_partition 24
set m8_pitch 10.8
set m9_straps_per_partition 12

# Placement
set place_density [env_value PLACE_DENSITY 0.70]

# Clock tree and repair
# The trunk runs in the north band on M6 and M7, 0.16 um wide, which is the
# next width that the layers allow after the least, with the spacing that
# wide wires need there. An inverter takes about half a buffer's delay at the
# slow corner, so the trunk is a chain of inverters, and a tap is an inverter
# wherever the trunk has inverted the clock. Delay lines match the taps.
set trunk_cell INVx13_ASAP7_75t_R
set repeater_distance 120.0
set trunk_layers {M6 M7}
set trunk_width 0.16
set trunk_wide_spacing 0.072
set tap_buffer BUFx16f_ASAP7_75t_R
set tap_inverter INVx13_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_R
set delay_estimate 36.0
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# Hold margins (ps)
# make hold-margins on the release 1.1 layout read the clock tree stage's
# placement estimate at most 15.7 ps optimistic near the margin (SRAM pins)
# and the global routes at most 21.4 ps (SRAM pins again), against sign-off
# style extraction. Each stage repairs with that plus 1 ps, rounded up. The
# inputs read at most 10.7 ps optimistic, which the route stage's margin
# covers, so they keep no margin of their own and stay at release 1.0's 23 ps.
set hold_margin 17
set route_hold_margin 23
set input_hold_margin 0

# LVT cells go back to RVT after repair on the global routes wherever their
# paths keep this setup slack (ps). Release 1.0's top lost 6 ps from global
# routes to sign-off, and the partition gained 9.
set recovery_slack 30.0

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# ECO
# The ECO times both modes on sign-off's parasitics and mends what misses
# these margins (ps), over the SDC's uncertainties. On the same layout the
# 20 worst endpoints of each class read at most 0.3 ps more slack in the
# flow's timer than in sign-off's, so each margin is 1 ps. Output ports read
# up to 93 ps less setup slack here, which costs no move while they pass.
set eco_rounds 3
set eco_modes {func shift}
set eco_setup_margin 1.0
set eco_hold_margin 1.0
# A hold buffer goes only where setup has room for it and a wire.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_buffer_setup_cost 30.0
