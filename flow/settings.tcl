# DESIGN
set design oswego_zcp
set site unithd
set site_width 0.46
set row_height 2.72

# FLOORPLAN
# The outline was fixed at the RTL freeze, where the netlist filled 56% of the L core, so
# that a later synthesis leaves the die where it is.
set die_width 3004.26
set die_height 3005.6
set notch_x 1802.74                ;# inner corner of the L, um
set notch_y 1653.76
set core_utilization 0.56
set utilization_tolerance 0.015
set utilization_min 0.45           ;# a recovered netlist fills less of the frozen outline
set utilization_placed_max 0.70
set core_margin_x 10.12            ;# 22 sites
set core_margin_y 10.88            ;# 4 rows
set macro_channel 60.0
set macro_channel_min 40.0
set channel_mouth 30.0
set macro_halo 10.0
set notch_corner_reach 100.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.7
set south_strip 60.0
set west_strip 100.0
set clock_pin_x 0.43               ;# of the bounding box width
set pin_edge_clearance 20.0
set south_pin_pitch 8.0
set south_pin_pitch_min 2.76           ;# 6 met2 tracks

# PINS
set pins_west {m_axi_wr_* m_axi_rd_* clk_h_out}
set pins_notch {s_axis_*}
set pins_south {evt_* clk clk_q_out por_n mac_rst_n pcie_rst_n mgmt_rst_n test_mode scan_en scan_in* scan_out*}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 27.14
set strap_met4_offset 13.57
set strap_met5_width 1.6
set strap_met5_pitch 27.2
set strap_met5_offset 13.6
set supply_pin_length 4.0
set macro_grid_halo 2.0

# SCAN
set scan_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_bins 64                   ;# columns of the serpentine that orders the flops

# PLACEMENT
set place_density 0.55
set place_padding 1
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}   ;# their nitride cut breaks npc.2 beside some cells
set scan_enable_fanout 24
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# RESET TREES
set reset_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_branch_buffer sky130_fd_sc_hd__buf_16
set reset_inverter sky130_fd_sc_hd__inv_4
set reset_leaf_fanout 12
set reset_leaf_span 300.0          ;# um, half perimeter of a leaf group at most
set reset_branch_fanout 4
set reset_top_fanout 3            ;# parts below the root buffer
set reset_split_gap 50.0          ;# um, a gap this wide between pins takes the cut
set reset_branch_reach 500.0       ;# um from a buffer to the next before a repeater
set reset_insertion_max 5.0        ;# ns from the top buffer to every reset pin, slow corner

# CLOCK TREE
set clock_root_x 0.43
set clock_root_y 0.44
set clock_gate_pattern sky130_fd_sc_hd__*dlclkp_*
set clock_wire_layers {met3 met4}  ;# horizontal, vertical
set tree_buffer sky130_fd_sc_hd__clkbuf_16
set tree_inverter sky130_fd_sc_hd__clkinv_16
set tree_spacing 700.0             ;# um, half the most between inverters of trunk and lines
set divider_buffer sky130_fd_sc_hd__buf_2
set tap_pitch 400.0                ;# um, side of the squares that group a tap's sinks
set tap_min_sinks 6
set tap_max_sinks 200
set star_fanout 4
set star_spread 40.0               ;# um from the root to each line's first inverter
set cts_buffers {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16}
set cts_root_buffer sky130_fd_sc_hd__clkinv_16
set cts_sink_cluster 40
set gate_leaf_sinks 12             ;# registers on one leaf buffer of a gate's own tree
set gate_leaf_span 150.0           ;# um, half perimeter of a leaf group at most
set gate_leaf_groups 24            ;# more groups go to the tree builder
set gate_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set gate_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set gate_trunk_wire 1300.0         ;# um, spanning tree of the gate and its leaves on one trunk net
set gate_branch_leaves 12          ;# leaves on one trunk or branch buffer
set gate_branch_span 600.0         ;# um, half perimeter of a branch's leaves at most
set gate_branch_reach 800.0        ;# um from the trunk to a branch buffer before a repeater
set gate_branch_buffer sky130_fd_sc_hd__clkbuf_16
set pad_cells {{sky130_fd_sc_hd__clkdlybuf4s50_2 1.2} {sky130_fd_sc_hd__clkdlybuf4s25_2 0.8} {sky130_fd_sc_hd__clkdlybuf4s18_2 0.6} {sky130_fd_sc_hd__clkbuf_8 0.3} {sky130_fd_sc_hd__clkbuf_4 0.2} {sky130_fd_sc_hd__clkbuf_2 0.15}}
set balance_tolerance 0.15
set balance_target_clk 3.85        ;# ns, placement estimate, latest window centre of a clk tap
set balance_target_divided 4.20    ;# ns, the same for the clk_h and clk_q taps
set balance_rounds 12
set branch_tolerance 0.08          ;# ns, branches of one gate tree at the placement estimate
set branch_pad_cells {{sky130_fd_sc_hd__clkdlybuf4s18_2 0.39} {sky130_fd_sc_hd__clkbuf_8 0.21}}  ;# ns at ss, median of each kind at the tree stage's placement estimate
set forward_buffer sky130_fd_sc_hd__clkbuf_8
set forward_inverter sky130_fd_sc_hd__clkinv_8
set clock_skew_max 0.6
set clock_latency_max_clk 4.5
set clock_latency_max_divided 5.0

# QUIET NETS
set quiet_spacing {li1:met2 *2 met3:met5 *3}
set quiet_layers met3-met4
set quiet_span_min 25.0            ;# um, half perimeter above which a net leaves met1 and met2
set quiet_span_long 150.0          ;# um, half perimeter above which a net keeps to met1 and met2
set quiet_wide_spacing {li1:met2 *3 met3:met5 *6}
set quiet_widest_spacing {li1:met2 *4 met3:met5 *10}
set quiet_low_layers met1-met2       ;# for the long nets, and for a net still over after the timing rounds
set quiet_low_spacing {li1:met2 *6 met3:met5 *10}
set quiet_low_width {li1:met2 *2 met3:met5 *1}
set quiet_low_wire_max 1400.0      ;# um of route on met1 and met2 before a buffer halfway
set quiet_span_trunk 1000.0        ;# um, half perimeter above which a net with several loads is wider
set quiet_trunk_width {li1:met2 *4 met3:met5 *1}
set quiet_repair_ceiling 0.27      ;# coupling share; the 0.33 allowed less drift in the timing rounds
set quiet_repair_rounds 4
set quiet_round_ceiling 0.30       ;# after the timing rounds, for the fill and the last reroutes

# REPAIR
set hold_margin 0.1
set setup_margin 0.0
set slew_margin 10                 ;# percent, for extraction and diodes after the repair
set test_slew_margin 40            ;# percent; sign-off read 0.8455 ns on a widened scan_en net (full12)

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4
set top_supply_layer met5
set route_adjust_met1 0.30
set route_adjust_met2 0.25
set route_adjust_met3 0.10
set route_adjust_met4 0.10
set antenna_margin 30
set antenna_iterations 5
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# ECO
set eco_hold_margin 0.08           ;# on extracted routes
set eco_setup_margin 0.02          ;# sign-off's own extraction reads a few ps apart
set eco_delay_cell sky130_fd_sc_hd__dlygate4sd1_1
set antenna_eco_rounds 3
set eco_rounds 6
set eco_clk_latest 4.40            ;# ns at ss on sign-off's extraction, latest clk register of a gate, before the timing rounds
set eco_clk_earliest 4.05          ;# ns, the same for the earliest
set eco_clk_step 0.08              ;# ns a step of the clock balance may pass its aim by
