# ARGUMENTS
# gatesyn tools/synth.tcl OUT_DIR LANES SOURCES..; an empty LANES keeps the RTL default.
set out_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES
# The slow corner's cells come first, since the first library sets the units. The SRAM
# views are the run-time copies in build/lib.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

set_thread_count 4

# SOURCES
set read_options {-boxes_by_parameters}
if {$lanes ne ""} {
  lappend read_options -parameter NUM_LANES=$lanes
}
# Units that have not landed yet can stand as port-only stubs.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
  }
}
read_rtl -top oswego_zcp {*}$read_options {*}$sources

# The lane FIFO is 48 beats of 146 bits in flip-flops.
set_memory_limit 8192

# HIERARCHY
set kept_modules {
  zcp_lane zcp_staging zcp_write_master zcp_xlate_cache zcp_miss_handler zcp_hole_map
  zcp_parser zcp_config zcp_ingress zcp_event_port zcp_clock_reset
  zcp_clock_mux zcp_clock_gate zcp_sram_256x32 zcp_sram_512x32
}
# With stubs in the design some wrappers have no instance, and an exact name that fits
# no module stops the link, so the names become patterns there.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set kept_modules [lmap module $kept_modules {
    if {$module in $::env(SYNTH_BLACKBOXES)} continue
    string cat $module *
  }]
}
set_keep_hierarchy $kept_modules

# REGISTERS
# Registers keep their names and are never joined, so that the sign-off RTL check can
# pair them; this costs some 5% of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -enable_cells

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates and clock muxes stay as instantiated, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp* || ref_name =~ sky130_fd_sc_hd__mux2_4"]

# SYNTHESIS
synthesize -stages $out_dir/stages

# NETLIST
write_netlist $out_dir/oswego_zcp.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
foreach clock {clk clk_h clk_q clk_h_out clk_q_out} {
  report_checks -to [get_clocks $clock] -path_count 200 > $out_dir/paths_$clock.txt
}

# CELL COUNTS
set cells [get_cells -hierarchical *]
set buffers [get_cells -hierarchical -filter "is_buffer == 1" *]
set ties [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb*" *]
set counts [open $out_dir/counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
close $counts
