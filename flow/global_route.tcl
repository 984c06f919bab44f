source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 3_2_clock_repair all

# LAYERS
# Signals stay on met1 to met4; met5 carries only the supply grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 $route_adjust_met1
set_global_routing_layer_adjustment met2 $route_adjust_met2
set_global_routing_layer_adjustment met3 $route_adjust_met3
set_global_routing_layer_adjustment met4 $route_adjust_met4

# QUIET NETS
protect_quiet_nets

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# REPAIR
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing_holding_test_trees -setup -setup_margin $setup_margin
repair_timing_holding_test_trees -hold -hold_margin $hold_margin {*}$hold_repair_options

# TEST NETS
# The constant scan_en and test_mode trees are left out of the repairs above, and
# sign-off still judges them for slew.
repair_test_nets $test_slew_margin

set_placement_padding -masters $padded_cells -left $place_padding -right $place_padding
detailed_placement
check_placement

protect_quiet_nets

# Repair puts in some thousand hold buffers. An incremental route would keep the first
# routes' overflow and add to it, so every net is routed again.
global_route -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion -verbose

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin -iterations $antenna_iterations
check_antennas -report_file $reports/antenna_global_route.rpt

# REPORTS
estimate_parasitics -global_routing
report_reset_trees
report_tns
report_wns
report_worst_slack -min
report_design_area
save_stage 4_1_global_route
