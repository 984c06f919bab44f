source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

# LAYOUT AND PARASITICS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $views/$design.spef

# CONSTRAINTS
# The timer writes the mode's constraints as read, after the tree, so every port budget
# names its reference register and the file sources nothing.
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(SDC_OUT)
