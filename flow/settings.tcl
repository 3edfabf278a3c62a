# Layout settings of mvm, by stage

# Cells come from the kit. The technology LEF, RC settings, layer map and
# extraction rules stay the flow platform's, because the tracks and power grid
# were drawn with its TopMetal1 pitch (2.28 um, the kit's LEF has 3.28 um) and
# via rules.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set cell_liberty_dir $cell_views/lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set line_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set col_macro RM_IHPSG13_1P_256x32_c2_bm_bist
# Eight threads unless FLOW_THREADS says otherwise; a run repeats exactly only at
# the same count
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count $::env(FLOW_THREADS)
}

# Outline, a 1.5:1 rectangle at 53% of the synthesized area, macros included, and
# the utilization allowed once scan and repair have added their cells
set die_width 2280.0
set die_height 1520.0
set core_margin 10.0
set site CoreSite
set utilization_low 0.50
set utilization_high 0.68

# Bank groups, both with the row above in R0 and the row below in MX
set bank_edge_margin 120.0
set bank_channel 120.0
set north_band 80.0
set lower_group_bottom 300.0

# Collocated macros along the south edge, pins down
set col_row_bottom 100.0
set col_edge_margin 30.0
set col_pair_gap 40.0
set macro_halo 5.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set clock_pin_span 30.0
set side_pin_clearance 50.0
set pin_spacing_tracks 1

# Power grid
set rail_width 0.44
set strap_layer Metal5
set top_layer TopMetal1
set m5_strap_width 2.0
set m5_strap_pitch 120.96
set m5_strap_rows 7
set tm1_strap_width 6.0
set tm1_strap_pitch 80.0
set rail_via_columns 4
set macro_strap_width 3.0
set macro_strap_pitch 38.0
set macro_strap_offset 12.0
set taps_per_edge 5
set tap_length 10.0
set tap_via_band 100.0

# Scan
set scan_band_height 35.0

# Scan enable tree, cells from the leaves up. The kit's fanout limit of 8 sets the
# cluster size.
set scan_enable_fanout 8
# Above the second level a net joins buffers hundreds of microns apart, so it
# takes at most four, and above the fourth, where they stand a quarter of the
# block apart, two: with eight, the level-four nets of a gated 2.2 layout
# reached 0.89 ns of slew, and with four the root's net 0.78 ns, over the 0.6 ns
# data limit, on nets that no repair touches
set scan_enable_upper_fanout 4
set scan_enable_top_fanout 2
set scan_enable_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_trunk_cell sg13g2_buf_16
set scan_enable_trunk_step 400.0

# Clock tree: the kit's clock gate with test enable, and the cells, shortest delay
# first, that give the macros their lead. A plain buffer comes first, because a
# lead short by 0.15 ns took the smallest delay cell's 0.32 ns in run r23, and all
# of it went into the insertion delay.
set clock_gate_cell sg13g2_slgcp_1
set lead_sizes {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set lead_pattern sg13g2_dlygate4sd*

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set grt_adjustment 0.3

# Placement and repair. Latches, three-state drivers and plain flops stay out, and
# delay cells wait for hold repair after the clock tree.
set place_density 0.58
set capture_depth 5
set capture_density 0.5
set layout_dont_use {sg13g2_dfrbp* sg13g2_sdfbbp* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_dlygate*}

# Spare cells, placed after global placement. A cluster follows the netlist's cell
# mix (AND-OR logic, NAND, NOR, inverters, XOR) with a mux, a strong buffer, two
# scan flops with reset and a clock gate; 80 clusters are about 1.5% of the cell area.
set spare_cluster {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_buf_8 sg13g2_mux2_1
    sg13g2_xor2_1 sg13g2_a22oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1}
set spare_clusters 80
set spare_row_width 40.0
set spare_units {u_builder u_xbar.g_response u_xbar.u_cs_request u_xbar.u_fs_request u_xbar.u_md_request
    u_xbar.u_writeback u_compressor u_control}
set spare_macro_clearance 25.0
set spare_mouth 60.0
set spare_grid 20.0
set spare_reach 120.0
# Ring clock clusters, one beside each unit of the ring domain that a fix is likely
# to touch
set spare_ring_units {u_control.u_tap u_control.u_node u_control.u_bist_ring}
set spare_ring_reach 100.0
