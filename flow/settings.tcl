# DESIGN
set design_top starling_chip
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set flow_sdc constraints/func.sdc

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set context_master RM_IHPSG13_1P_64x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/$bank_master.lef \
  $platform_dir/lef/$context_master.lef]
# The SRAM views give their output pins' load limit in farads under a unit of
# picofarads, which reads as no load at all. The flow takes run-time copies
# with the limit in picofarads, made by the Makefile.
set macro_lib_dir $build_dir/libs
set corner_libs [dict create \
  slow [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $macro_lib_dir/${bank_master}_slow_1p08V_125C.lib \
    $macro_lib_dir/${context_master}_slow_1p08V_125C.lib] \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $macro_lib_dir/${bank_master}_fast_1p32V_m55C.lib \
    $macro_lib_dir/${context_master}_fast_1p32V_m55C.lib]]
set view_corners {slow typ fast}
set view_libs [dict merge $corner_libs [dict create typ [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $macro_lib_dir/${bank_master}_typ_1p20V_25C.lib \
  $macro_lib_dir/${context_master}_typ_1p20V_25C.lib]]]
set site CoreSite
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}

# FLOORPLAN
set core_utilization 0.52                      ;# plan at RTL freeze, placed cells and macros over the core
set core_side_um 2487.0                       ;# 52% of the frozen RTL's placement (scripts/core_size.py on the placed DEF: 1.902 mm2 of macros, 1.314 mm2 of cells)
set planned_instances 84258                   ;# placed instances that the size check holds the layout to: the frozen RTL's layout on the core above
set pad_list flow/pads.csv
set seal_ring_um 70.0                         ;# die edge to bond pads
set bondpad_um 70.0
set pad_depth_um 180.0
set ring_gap_um 40.0                          ;# pad ring to core, holds the core supply ring
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bank_street_um 130.0                      ;# between the pin edges of a bank pair
set bank_spine_um 300.0                       ;# between the two bank columns
set bank_pair_gap_um 40.0                     ;# between back edges of adjacent pairs
set south_band_um 200.0                       ;# core edge to the lowest bank
set port_band_least_um 100.0                  ;# least room for a port's registers beside a bank column
set context_edge_street_um 40.0               ;# north core edge to the upper context SRAM
set context_street_um 100.0                   ;# between the two context SRAMs
set macro_halo_um 20.0                        ;# no rows this close to a macro
set mouth_depth_um 80.0                        ;# into a street from the spine, kept free by global placement

# POWER GRID
set core_ring_width_um 10.0
set core_ring_spacing_um 5.0                   ;# the kit's TM2.bR: 5 um beside a TopMetal2 line over 5 um wide, run over 50 um
set core_ring_offset_um 4.0
set mesh_width_um 6.0
set mesh_pitch_um 100.0
set mesh_offset_um 20.0
set rail_width_um 0.44
set row_end_strap_reach_um 25.0              ;# farthest a row end may lie from a stripe of each net
set row_end_strap_width_um 4.0
set row_end_strap_inset_um 2.0               ;# row end to the nearest strap's edge
set row_end_strap_gap_um 6.0                 ;# between the two nets' straps at one end
set macro_grid_halo_um 5.0                   ;# inside the row halo, so the rails beside a macro keep their vias
set macro_strap_width_um 4.0
set macro_strap_pitch_um 40.0
set macro_strap_offset_um 10.0
set context_strap_width_um 2.0               ;# array supply pins cover only the top 19 um
set context_strap_pitch_um 10.0
set context_strap_offset_um 2.0

# SCAN
set scan_chain_count 8
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1
set shift_clocks {clk lclk}                   ;# the SPI domain shifts on clk through its clock select
set scan_enable_port scan_en
set scan_lane_um 40.0                         ;# lane height of the snake through a chain's strip
set scan_heads {
  0 {host_rx_data[0] host_tx_data[0]}
  1 {host_rx_data[1] host_tx_data[1]}
  2 {host_rx_data[2] host_tx_data[2]}
  3 {host_rx_data[3] host_tx_data[3]}
  4 {drive_rx_data[0] drive_tx_data[0]}
  5 {drive_rx_data[1] drive_tx_data[1]}
  6 {drive_rx_data[2] drive_tx_data[2]}
  7 {drive_rx_data[3] drive_tx_data[3]}
}

# PLACEMENT
set place_density 0.55                        ;# spreads the spine: its worst gcells fell from 161% to 144% at global route (run 16)
set place_overflow 0.05                       ;# fewer cells left over macros and channels for legalization
set place_timing_driven 1                     ;# on the pass after the stitch, with the repairs that it keeps
set place_pad_left 0
set place_pad_right 0
set place_setup_margin 0.0
set port_region_fill 0.45                     ;# each port's lclk half over its region beside the transmit pads, in global placement
set test_mode_buffer_cell sg13g2_buf_16
set test_mode_leaf_cell sg13g2_buf_4
set test_mode_reach_um 200.0                   ;# test_mode loads this close share a leaf buffer
set pin_street_um 45.0                        ;# rows for the SRAM pin registers, from the pin edge
set pin_register_reach_um 120.0               ;# farthest a pin register stands from its pin, along the edge

set tie_share_fanout 8                        ;# SRAM pins on one tie cell, the library's fanout limit
set tie_share_reach_um 40.0                   ;# farthest pin from the first along the macro edge

set reset_tree_least_loads 32                 ;# reset pins on a net that gets its own tree
set reset_fanout 8                            ;# the library's fanout limit
set reset_leaf_reach_um 150.0                 ;# half-perimeter of a leaf buffer's loads
set reset_reach_growth 3.0                    ;# each level up reaches this much farther
set reset_leaf_buffer sg13g2_buf_2
set reset_buffer sg13g2_buf_8
set reset_root_buffer sg13g2_buf_16

# CLOCK TREE
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8                        ;# the library's fanout limit binds clock nets too
set cts_cluster_diameter_um 100.0             ;# at 60 um the leaves drove 3.8 registers on average (run 20)
set sram_clock_gate sg13g2_slgcp_1
set sram_clock_lead 0.8                       ;# macro clock pins ahead of their wrapper registers, ns
set trunk_padding_sites 10                    ;# free sites each side of a trunk buffer
set cts_hold_margin 0.05
set cts_setup_margin 0.0

# The lclk root buffer and its feeders are placed by hand. The root stands
# beside the pad. Each trunk runs from the root through its corners to the
# centre of its lane's registers, where its last feeder stands, and its other
# feeders are spread evenly along that route. Corners are x and y places on
# the port's own side of the lclk pad, found from the core box and the placed
# banks: edge (the port's core edge) and spine (the edge of the port's bank
# column), each moved inward by its inset below, block (the bank block's north
# edge, moved clear of it), root (the root's row) and lane (the lane's
# centre). The south trunk leads to the transmit registers and the north one
# up the port's band to the receive registers, both at the wide rule. Each
# port's FIFO rows and lane logic stand in a region beside its transmit pads
# (port_region_fill) and hang on a lanes feeder of their own from the feeder
# that lclk_feeds names for core.
set lclk_buffer sg13g2_buf_16
set lclk_branch_buffer sg13g2_buf_8
set lclk_root_rise_um 9.0                     ;# root above the core's south edge
set lclk_edge_inset_um 38.0                   ;# trunks inside the port's core edge
set lclk_spine_inset_um 42.0                  ;# a trunk inside the spine
set lclk_block_clear_um 69.0                  ;# a trunk above the bank block
set lclk_trunks {
  south {south_1 south_2 south_3}         {edge root}
  north {north_1 north_2 north_3 north_4} {edge root edge lane}
}
set lclk_feeds {
  host  {tx south_3 rx north_4 core root}
  drive {tx south_3 rx north_4 core root}
}
set lclk_wide_feeders {south_1 south_2 south_3 north_1 north_2 north_3 north_4}
set lclk_port_group 6                         ;# port registers on one branch buffer
set lclk_branch_reach_um 120.0                ;# half-perimeter of a lane branch buffer's sinks
# A delay buffer ahead of a transmit lane costs its outputs the same time at
# the package pins. In run 28 the drive lanes' delay raised the mean, both
# transmit lanes then led it by just over 0.30 ns and took 0.144 ns each,
# which left host_tx_data[6] at -0.011 ns. Sign-off's aim for the port
# registers is 0.5 ns from that mean.
set lclk_port_lead_ns 0.40                    ;# a port lane may lead or lag the mean of all lclk registers by this much
set lclk_lanes_match_ns 0.08                  ;# the two ports' lane logic may differ by this much in mean arrival
set lclk_balance_most 12                      ;# delay buffers ahead of one feeder
set lclk_delay_buffer sg13g2_buf_2

# ROUTING LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pdn_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}

# ROUTING
set route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set diode_reach_um 40.0                        ;# farthest a legalized SRAM pin diode may stand from its pin
set antenna_ratio_margin 10
set trunk_via_keepout_um 0.45                   ;# Metal4 kept free beside a stripe in a trunk's route: past the via's inset, the wide rule's spacing
set trunk_rail_keepout_um 0.93                  ;# Metal5 kept free each side of a rail under a stripe there: via pad, the wide rule's spacing, half its wire
set route_iterations 64
set route_calls 3
set route_setup_margin 0.2                      ;# the estimates leave out the slow corner's 12% of extra capacitance
set route_hold_margin 0.05                      ;# the ECO's hold buffers land in the crowded street mouths
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $platform_dir/rcx_patterns.rules
set rc_cap_scale {slow 1.12 fast 0.88}          ;# capacitance against the extraction rules, as sign-off reads them

# ECO
set eco_setup_margin 0.1                         ;# the reroute of the repaired nets takes back up to 0.09 ns (run 16)
set eco_hold_margin -0.001                     ;# just under 0, which leaves out the repair's own padding of ends that meet hold
# The ECO's repairs price nets by the incremental global routes, which read
# some long nets a little faster than the extraction: run 21 left
# rebuffer35041/A at 2.517 ns against the slow corner's 2.507, which the
# repair had read at 2.503. A tenth under the limit takes such nets in.
set eco_slew_margin 10                         ;# percent
set eco_cap_margin 0
