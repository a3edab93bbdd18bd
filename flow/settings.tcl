# Layout settings

# Design
set design pucch_detector
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Take the technology and cell views that sign-off reads, whose via rules the layout must name
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
# Time the cells with the platform's Liberty views, which sign-off reads
# The kit's newer views put run 08's worst setup path 0.17 ns later than sign-off does.
set cell_lib_slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set wire_rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Cells kept out of every repair
set dont_use_cells {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}

# Floorplan
set core_utilization 0.56
set core_aspect 1.5
# Size the core for revision B: 1.52 mm2 of cells routed with a tie cell for each tied pin, plus B's cells and margin
set cell_area_um2 1580000
set core_margin_x_um 10.08
set core_margin_y_um 11.34
set site CoreSite
set site_width_um 0.48
set row_height_um 3.78
set macro_gap_um 20.0
set spine_west_um 420.0
set macro_halo_um 4.0
set pin_screen_depth_um 30.0
set pin_screen_density 40

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_clearance_um 20.0
set pin_order_file doc/pin_order.csv

# Routing layers
set signal_layer_bottom Metal2
set signal_layer_top Metal5

# Power grid
set rail_width_um 0.44
set strap_h_layer Metal5
set strap_h_width_um 2.2
set strap_h_pitch_um 37.8
set strap_h_offset_um 18.9
set strap_v_layer TopMetal1
set strap_v_width_um 5.0
set strap_v_pitch_um 75.6
set strap_v_offset_um 37.8

# Scan
set scan_chain_count 8
set scan_ring_chain 7
set scan_core_clock clk_core
set scan_ring_clock ring_clk
set scan_enable_port scan_en

# Global placement
set place_density 0.60
# Units kept in a channel by name prefix and side, and how far east of the band the channels reach
set unit_channels {}
set channel_east_reach_um 30.0
# Share a tie cell among at most 8 tied pins of one value, the kit's fanout limit, within a short reach of each other
set tie_share_pins 8
set tie_share_reach_um 20.0

# Spare cells
# Each group holds these kinds of cell, by master and count
set spare_group {and2 sg13g2_and2_1 5 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 1 inv sg13g2_inv_1 2 buf sg13g2_buf_2 1 mux2 sg13g2_mux2_1 2 a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1 xor2 sg13g2_xor2_1 1 sdff sg13g2_sdfrbpq_1 1}
# Spares that the receive-chain exclusion patch needs within reach of every point of the logic
set spare_reach_um 150.0
set spare_patch_need {sdff 4 mux2 7 buf 4 inv 1 and 32}
# Four groups meet every count of the patch, so every point of the free rows gets four groups within the planning reach
# The planning reach stays 10 um inside the rule's, for the legalizer's moves of the groups.
set spare_cover_groups 4
set spare_plan_reach_um 140.0
set spare_sample_um 10.0
set spare_candidate_um 20.0

# Clock tree
set cts_cluster_size 8
set cts_clocks {clk_core ring_clk}
set cts_root_buffer sg13g2_buf_16
set cts_trunk_buffer sg13g2_buf_16
set cts_trunk_step_um 400.0
set cts_junction_gap_um 30.0
set cts_trunk_drift_um 50.0
set cts_balance_sample 64
set cts_balance_tolerance_ns 0.04
set cts_delay_buffer sg13g2_buf_4
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_gap_um 8.0
set sram_clock_lead_ns 0.42
set sram_clock_lead_max_ns 0.44
# Leave the port registers on their own leaves in the sign-off ECO: the trunk keeps them near the mean
set eco_reclock_port_registers 0

# Timing repair
set setup_margin_ns 0.05
set hold_margin_ns 0.05
# Revision B adds 20 ps of hold uncertainty, so SRAM inputs keep 60 ps on top of the margin
set sram_hold_reserve_ns 0.06

# Global routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Keep 40 % of each slew limit on global routes, whose estimates found half the slew pins that extraction finds
set route_slew_margin_pct 40

# Detailed routing and fill
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a derivative, which override those above
if {[info exists ::env(FLOW_SETTINGS_EXTRA)]} {
    foreach extra $::env(FLOW_SETTINGS_EXTRA) {
        source $extra
    }
}
