source [file join [file dirname [info script]] common.tcl]

# One session for each corner: with several corners loaded, the fast model would take
# the slow clock-to-output times and hide hold at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $results/5_eco.odb

# CONSTRAINTS
# The port drivers stay out of the timing models, or each arc would count the clock
# port's driving cell once more at the top. The views read a copy without them.
set view_sdc $views/${design}_views.sdc
set original [open $func_sdc]
set copy [open $view_sdc w]
foreach line [split [read $original] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $original
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $views/$design.spef
}
read_spef $views/$design.spef

# NETLIST, CONSTRAINTS AND ABSTRACT
if {$corner eq "slow"} {
  write_verilog $views/$design.v
  write_sdc $views/$design.sdc
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# TIMING MODEL
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
report_tns
report_wns
report_worst_slack -min
