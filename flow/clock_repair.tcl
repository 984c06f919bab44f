source [file join [file dirname [info script]] common.tcl]

# The port budgets follow the built tree, so the SDC is read with the flag set.
set ::clock_tree_built 1
load_stage 3_1_clock_tree all

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing_holding_test_trees -setup -setup_margin $setup_margin
repair_timing_holding_test_trees -hold -hold_margin $hold_margin

# LEGALIZE
set_placement_padding -masters $padded_cells -left $place_padding -right $place_padding
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3 -scenes func_slow
report_clock_skew -digits 3 -scenes func_slow
report_reset_trees
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 3_2_clock_repair
