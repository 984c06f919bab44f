source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 4_3_fill
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $results/4_3_fill.spef
read_spef $results/4_3_fill.spef
report_tns
report_wns
report_worst_slack -min

# EDITS
# Hand edits, if any, stand in flow/eco_edits.tcl; timing repair on the extracted
# routes follows. Only the nets they touch are routed again.
remove_fillers
global_route -start_incremental
set edits [file join [file dirname [info script]] eco_edits.tcl]
if {[file exists $edits]} {
  source $edits
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $reports/antenna_eco.rpt

# REPORTS
extract_parasitics -ext_model_file $rc_rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_tns
report_wns
report_worst_slack -min
report_design_area
save_stage 5_eco
