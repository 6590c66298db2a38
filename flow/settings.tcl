# Flow settings for flc, by stage

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set results_dir [expr {[info exists ::env(FLC_RESULTS)] ? $::env(FLC_RESULTS) : "$project_dir/build/flc"}]
set netlist [expr {[info exists ::env(FLC_NETLIST)] ? $::env(FLC_NETLIST) : "$results_dir/synth/flc.v"}]
set threads 4

# Kit
set platform_dir /opt/orfs/flow/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
set vts {RVT LVT}
set corners {ss SS ff FF}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# Constraints
set flow_mode func

# Floorplan
# The core is sized for 56% utilization of (cells, taps and macros) at global placement, as a 1.5:1
# landscape rectangle. Flops count at their scan twins' area; taps and the buffers of timing-driven
# placement are shares of the cell area, measured at the last global placement. A non-empty core_size
# fixes the outline instead.
set target_utilization 0.56
set aspect_ratio 1.5
# Fixed at RTL freeze from the first full placement (run 05): 56% utilization on a 1.5:1 die of
# 273.24 x 183.60 um
set core_size {268.92 179.28}
set core_margin 2.16
set tap_share 0.020
set placement_share 0.056
# Bucket SRAMs: pair k is A_k (mirrored, pins east) and B_k (pins west) around channel k. The group
# and the column are read from each instance's path, group 0 being A.
set bucket_group_pattern {g_group\\?\[([01])}
set bucket_groups {0 A 1 B}
set bucket_index_pattern {g_column\\?\[([0-3])}
# The in-flight SRAM whose path matches this holds records 0 to 7 and stands under slices 0 and 1.
set inflight_first_pattern {\\?\[0\\?\]|_low?\M|_0\M}
# Channel k holds network slice k and the two SRAMs' 534 pins on its 84 um edges. Most of them end on
# cells beside their pins, and about 300 nets (read row, write row, BIST data) leave at the channel's
# south end. 15.12 um gives 485 vertical tracks on M3, M5 and M7 at half use, and about 700 um2 of rows.
set channel_width 15.12
# Pairs stand 2.16 um apart, so that the M4 pins of back-to-back SRAMs keep their spacing.
set pair_gap 2.16
# Macro rows start on a multiple of 2.16 um from the core, where the 0.27 um rows meet the 48 nm M4
# track grid; an SRAM 12 nm off that grid left every pin of its dense edge off track.
set macro_y_step 2.16
# The gap between the bucket row and the in-flight SRAMs carries the row's horizontal traffic and the
# slices' write data down to the in-flight pins. At 10.8 um one M2 edge above the second in-flight SRAM
# stayed over capacity after repair, so the gap is 15.12 um.
set inflight_gap 15.12
set directory_gap 10.8
set macro_halo 1.08
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.384

# Power grid
# Straps are VDD and VSS pairs: width, spacing inside the pair, pitch of the pairs, offset from the core.
# M8 and M9 pairs sit under the bump rows and columns, whose pads are 20 um wide on a 50 um pitch.
set rail_width 0.018
set m5_strap {0.12 0.072 2.16 1.08}
set m6_strap {0.288 0.096 4.32 1.08}
set m7_strap {0.544 0.128 21.6 5.4}
set bump_pitch 50.0
set m8_strap {1.6 2.4}
set m9_strap {1.6 2.4}
# Via cut pitches that keep V6 to V8 arrays at the deck's spacing
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.114
set cut_pitch_m8_m9 0.114

# Placement
set place_threads 8
set place_density 0.70
set cell_padding 0
set inflight_pin_strip 5.0
set inflight_pin_strip_density 50
set setup_margin 0
# Setup is repaired in every mode that runs on the core clock. Capture moves the APB flops onto the
# core clock, so its APB paths are only seen there.
set repair_modes {func capture bist}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
