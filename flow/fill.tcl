source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 4_2_detail_route

# FILL
# Plain filler only: decap cells dropped in behind the router can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement

report_design_area
save_stage 4_3_fill
