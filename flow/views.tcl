source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]
set views $::env(VIEWS_DIR)

# NETLIST AND CONSTRAINTS
write_verilog $views/$design.v
write_sdc $views/$design.sdc

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $views/$design.spef
read_spef $views/$design.spef

# ABSTRACT AND TIMING MODELS
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_timing_model -corner slow $views/${design}_slow.lib
write_timing_model -corner fast $views/${design}_fast.lib
