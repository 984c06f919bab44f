source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_reset_tree

# INPUT BUFFERS
# Every switching input meets a buffer at its pin, which sign-off requires. The port's
# net then stays short, so its wire takes no charge to a gate far off. Constant
# ports and clk are left out.
buffer_ports -inputs

# OUTPUT BUFFERS
# Every switching output leaves through a buffer of its own at its pin too, which
# sign-off requires. Placement sizes nothing (see global_place.tcl), so without this a
# register drove the AXI address and data outputs directly. The forwarded clocks are
# left out: the tree stage hangs clk_h_out and clk_q_out on the tree itself.
buffer_ports -outputs
set block [ord::get_db_block]
set clock_port_buffers {}
foreach port {clk_h_out clk_q_out} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_port_buffers [[$iterm getInst] getName]
    }
  }
}
# remove_buffers with no names strips every buffer, so the list is checked first.
if {[llength $clock_port_buffers] != 2} {
  error "expected one new buffer on each forwarded clock port, found: $clock_port_buffers"
}
remove_buffers {*}$clock_port_buffers

# REPAIR
# scan_en and test_mode stand under case analysis in the functional SDC, so the repair
# is told to buffer them too; scan_en fans out to every flop and gets a tree this way.
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [current_design]
repair_design -case_ports
repair_timing_holding_test_trees -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
set_placement_padding -masters $padded_cells -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_reset_trees
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 2_3_detail_place
