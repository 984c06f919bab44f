source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_root_cells] clock_muxes divider_flops

# FORWARDED CLOCK PORTS
# clk_h_out and clk_q_out leave the tree while it is built and are hung on it again
# afterwards, next to the registers that launch their interfaces' data.
foreach port {clk_h_out clk_q_out} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block ${port}_pin]
  }
}

# ROOT
# The clk pin feeds the divider flops and the muxes' test inputs through a buffer of
# their own at the root, so the divided clocks start early; the clk registers hang on
# the pin's net.
set root_box [[lindex $clock_muxes 0] getBBox]
set root_location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]
set divider_loads {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {$inst in $clock_muxes || $inst in $divider_flops} {
    lappend divider_loads $pin
  }
}
insert_buffer -buffer_cell $cts_root_buffer -load_pins $divider_loads -location $root_location \
  -buffer_name clk_divider_root -net_name clk_divider
foreach iterm [[[sta::sta_to_db_pin [lindex $divider_loads 0]] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider_root [$iterm getInst]
  }
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# TREES
# The divided trees are built first from the mux outputs. The clk tree follows and
# counts their delay behind the divider, so the divider is reached that much earlier
# than the clk registers. Bounded skew keeps the builder from spending skew on timing.
set divided_nets [lmap mux $clock_muxes {[output_net_of $mux] getName}]
set_cts_config -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_sink_cluster
clock_tree_synthesis -clk_nets $divided_nets -max_skew $cts_max_skew -apply_ndr none
clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr none

# The builder balances the divider like a register and strings a delay line in front
# of it. The line is taken out and the divider's buffer moved onto the pin's net, so
# the divided trees start at the root and the balancing below sets their delay.
foreach inst [concat $clock_muxes $divider_flops] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[string match *clk_divider* [$net getName]] && $net ne [output_net_of $divider_root]} {
      $iterm disconnect
      $iterm connect [output_net_of $divider_root]
    }
  }
}
set removed 0
foreach inst [block_insts {string match *clkbuf*clk_divider* [$inst getName]}] {
  set net [output_net_of $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  incr removed
}
[$divider_root findITerm A] disconnect
[$divider_root findITerm A] connect [$block findNet clk]
puts "clock tree: $removed delay cells taken off the divider, which now hangs on the clk pin's net"

# The clk pin lies on the south edge below the root: a buffer at the pin drives the
# trunk up to it.
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set trunk_location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 5.0}]]
insert_buffer -buffer_cell $cts_root_buffer -net clk -location $trunk_location -buffer_name clk_trunk -net_name clk_trunk
set register_net [[output_net_of [[lindex [[$block findNet clk] getITerms] 0] getInst]] getName]

# BALANCE
# Crossing pairs launch on one tree and capture on another, so the three trees' leaf
# windows are centred on each other at the slow corner: a delay cell at a time goes in
# at the root of the earliest tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc window_centre {clock} {
  lassign [leaf_window $clock] low high
  return [expr {($low + $high) / 2.0}]
}

proc pad_root {net_name cell {keep {}}} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[[sta::sta_to_db_pin $pin] getInst] ni $keep} {
      lappend loads $pin
    }
  }
  global root_location
  insert_buffer -buffer_cell $cell -load_pins $loads -location $root_location -buffer_name clock_pad -net_name clock_pad
  estimate_parasitics -placement
  return [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
}

set pad_cell sky130_fd_sc_hd__clkbuf_8
set tree_root(clk) $register_net
foreach clock {clk_h clk_q} net $divided_nets {
  set tree_root($clock) $net
}
for {set round 0} {$round < 24} {incr round} {
  set centre(clk) [window_centre clk]
  set centre(clk_h) [window_centre clk_h]
  set centre(clk_q) [window_centre clk_q]
  puts [format "clock tree: leaf centres clk %.3f clk_h %.3f clk_q %.3f ns" $centre(clk) $centre(clk_h) $centre(clk_q)]
  set order [lsort -real -index 1 [list [list clk $centre(clk)] [list clk_h $centre(clk_h)] [list clk_q $centre(clk_q)]]]
  lassign [lindex $order 0] earliest earliest_centre
  if {[lindex $order end 1] - $earliest_centre <= 0.15} break
  set tree_root($earliest) [pad_root $tree_root($earliest) $pad_cell [list $divider_root]]
}

# Forwarded clocks: each port is driven by a buffer on the leaf net that clocks the
# register behind the port's interface, so the pin follows that register's clock.
proc launching_clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return NULL
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [$clock_pin getNet]
    }
    set net {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq {}} {
      return NULL
    }
  }
  return NULL
}

foreach {port data_port} {clk_h_out m_axi_wr_wvalid clk_q_out evt_valid} {
  set leaf [launching_clock_net $data_port]
  if {$leaf eq "NULL"} {
    error "no launching register found behind $data_port"
  }
  set pin_net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] ${port}_driver]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $pin_net
  set driver_box [[[lindex [$leaf getITerms] 0] getInst] getBBox]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $port hangs on [$leaf getName], which clocks the register behind $data_port"
}
global_connect

# LEGALIZE
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_windows
report_clock_latency -digits 3 -scenes slow
report_clock_skew -digits 3 -scenes slow
report_tns
report_wns
save_stage 3_1_clock_tree
