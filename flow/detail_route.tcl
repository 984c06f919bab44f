source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 4_1_global_route all
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The quiet nets are routed first, so that their spacing rules are laid out before
# other wires close in. In a trial routed with the rest, one long reset net lost its
# rule as TAPER on 254 of its 510 um.
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
  -first_nets [quiet_net_names] -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_detail_route.rpt

# REPORTS
report_tns
report_wns
report_worst_slack -min
save_stage 4_2_detail_route
