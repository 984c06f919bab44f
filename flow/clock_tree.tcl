source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_root_cells] clock_muxes divider_flops
set clk_net [$block findNet clk]

# FORWARDED CLOCK PORTS
# clk_h_out and clk_q_out leave the tree while it is built and are hung on it again
# afterwards, next to the registers that launch their interfaces' data. The mux nets
# carry the ports' names, which go back to the ports' own nets at the end.
foreach port {clk_h_out clk_q_out} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    $bterm disconnect
    $net rename ${port}_mux
    $bterm connect [odb::dbNet_create $block ${port}_pin]
  }
}

# DIVIDER
# Each divider flop drives its clock mux alone, and its other loads go behind a buffer:
# the buffer that placement repair put in front of the mux cost half a nanosecond on
# both divided clocks.
foreach mux $clock_muxes {
  set input [[$mux findITerm A0] getNet]
  set chain {}
  set flop {}
  for {set depth 0} {$depth < 4 && $flop eq {}} {incr depth} {
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {$driver in $divider_flops} {
        set flop $driver
      } else {
        lappend chain $driver
        set input [[lindex [lmap pin [$driver getITerms] {
          if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
          set pin
        }] 0] getNet]
      }
    }
  }
  set q_net [output_net_of $flop]
  set others {}
  foreach buffer $chain {
    set out [output_net_of $buffer]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $mux && [$iterm getInst] ni $chain} {
        lappend others $iterm
      }
    }
  }
  foreach buffer $chain {
    set out [output_net_of $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  move_loads $others $q_net
  [$mux findITerm A0] disconnect
  [$mux findITerm A0] connect $q_net
  set loads [lmap iterm [$q_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $mux} continue
    get_pins [sink_name $iterm]
  }]
  lassign [$flop getLocation] x y
  insert_buffer -buffer_cell $divider_buffer -load_pins $loads -buffer_name clk_divider_fanout \
    -net_name clk_divider_fanout_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TRUNK
# The clk pin lies on the south edge below the clock root. A chain of inverters takes
# clk up to the root, where the divider, the muxes' test inputs and the clock gates hang
# on the trunk itself, and a buffer starts the branch of the ungated clk registers.
# Delay cells go in later below the gates, the register branch and the divided clocks'
# own roots, never on the trunk, so the divided trees and the clk tree are balanced
# independently.
set clock_keepouts [clock_keepout_boxes]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu) + $row_height}]
set root_box [[lindex $clock_muxes 0] getBBox]
set root_x [expr {[$root_box xMin] / double($dbu)}]
set root_y [expr {[$root_box yMin] / double($dbu) - 2 * $row_height}]

set root_pins {}
set gate_pins {}
set register_pins {}
set gate_nets {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $clock_muxes || $inst in $divider_flops} {
    lappend root_pins $iterm
  } elseif {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  } else {
    lappend register_pins $iterm
  }
}

set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set stages [expr {2 * int(ceil($length / (2.0 * $tree_spacing)))}]
set net $clk_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / ($stages - 1)}]
  set net [add_clock_cell $tree_inverter clk_trunk_$stage $net \
    [expr {$pin_x + ($root_x - $pin_x) * $share}] [expr {$pin_y + ($root_y - $pin_y) * $share}]]
}
move_loads $root_pins $net
set register_net [add_clock_cell $tree_buffer clk_register_root $net $root_x [expr {$root_y - $row_height}]]
move_loads $register_pins $register_net

# GATES
# The 444 clk gates hang on a buffer of their own at the root, which drives a tap star
# like the divided clocks' below, and the builder grows the trees from its taps to the
# gates. The builder's own tree from the root ran single inverters over 1.5 mm and
# reached lane 0's beat buffer gates 0.42 ns later once routed than placement had
# estimated. Each gate is a tap below.
set gate_root_net [add_clock_cell $tree_buffer clk_gate_root $net $root_x [expr {$root_y - 2 * $row_height}]]
move_loads $gate_pins $gate_root_net
puts "clock tree: trunk of $stages inverters, with [llength $root_pins] divider and mux pins,\
  the branch of [llength $register_pins] clk registers and [llength $gate_pins] gates at the root"

# TAPS
# The clk_h registers and SRAMs lie round the SRAM column, along the west edge and at
# the hole map. A tree grown from the mux by the builder winds round the macros, so the
# sinks are cut into compact groups, straight lines of inverters reach a tap in each,
# and the builder grows the small trees below the taps. clk_q is built the same way;
# its registers lie together at the south edge and make two or three groups.
set clk_h_net [output_net_of [lindex $clock_muxes 0]]
set clk_q_net [output_net_of [lindex $clock_muxes 1]]
set divided_gate_nets {}
foreach net [list $clk_h_net $clk_q_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend divided_gate_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set clk_taps [concat $register_net $gate_nets]
set divided_taps [concat [build_tap_star $clk_h_net clk_h_tap] [build_tap_star $clk_q_net clk_q_tap]]
set taps [concat $clk_taps $divided_taps]
puts "clock tree: [llength $taps] taps, [llength $divided_gate_nets] clock gates on the divided clocks"

# GATE TREES
# Below a gate, a buffer at the gate drives a buffer at each group of registers. A
# quarter entry of a beat buffer spreads its 36 or 37 registers over up to 1 mm, where
# the builder gave it four levels and 1.15 ns. Gates with more groups, the lane gates
# among them, keep the builder's tree.
# A gate whose tree has branches comes one level deeper, and its gate is grouped apart
# below, so that the builder's tree above it is shallower.
set gate_tree_nets {}
set branched_gate_pins {}
foreach net $gate_nets {
  set prefix clk_gate_tree_[llength $gate_tree_nets]
  if {[build_gate_tree $net $prefix]} {
    lappend gate_tree_nets $net
    if {[$block findInst ${prefix}_branch0] ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend branched_gate_pins [[$iterm getInst] findITerm CLK]
        }
      }
    }
  }
}
set gate_taps [build_tap_star $gate_root_net clk_gate_tap 1 $branched_gate_pins]

# The star's first inverter takes the gate root buffer's place on the trunk, which
# leaves the gated trees 0.27 ns earlier. The buffer stood only to gather the gates.
if {[lindex $gate_taps 0] ne $gate_root_net} {
  set gate_root [$block findInst clk_gate_root]
  move_loads [lmap iterm [$gate_root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] [[$gate_root findITerm A] getNet]
  odb::dbInst_destroy $gate_root
  odb::dbNet_destroy $gate_root_net
}
puts "clock tree: [llength $gate_taps] taps to the gates, [llength $gate_tree_nets] gates with trees of their own,\
  [llength $branched_gate_pins] of them branched"

# TREES
# A gate on a divided clock has a tap of its own, which drives it directly; the
# builder grows the tree on the gate's output instead.
set tree_nets $divided_gate_nets
foreach net $taps {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength $loads] == 1 && [string match $clock_gate_pattern [lindex $loads 0]] && $net ni $gate_nets} continue
  if {$net in $gate_tree_nets} continue
  lappend tree_nets $net
}
lappend tree_nets {*}$gate_taps
set_cts_config -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_sink_cluster
# The taps are balanced below, so the builder ignores the time behind them.
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -apply_ndr none -no_insertion_delay \
  {*}$cts_tool_options

# BALANCE
# Crossing pairs launch on one tree and capture on another, so every tap's leaf window
# is centred on the latest one at the slow corner, with delay cells behind the taps,
# up to a target. Routed and extracted as sign-off does, with the kit's max RC, an
# ungated tree arrives 0.43 to 0.55 ns later than this placement estimate and a gated
# one 0.5 to 0.7 ns, and centred on the latest divided tap (4.27 ns here) clk reached
# 4.634 ns against its 4.5 ns limit. The clk target is meant to leave that growth
# below the limit; once the gated trees were built flat, no clk tap was later than
# 3.64 ns before balancing, so 3.85 ns sets the window. The far clk_h taps are later
# than the divided target and stay as built; that target sits where the near ones
# keep the skew of clk_h and the crossing pairs below 0.6 ns.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_branches
set ceilings [concat [lrepeat [llength $clk_taps] $balance_target_clk] \
  [lrepeat [llength $divided_taps] $balance_target_divided]]
balance_trees $taps $ceilings

# FORWARDED CLOCKS
proc launching_clock_net {port} {
  # Breadth first through the port's fan-in, since a comparator or mux may stand
  # between the port and its register on any input, and repair may have strung a
  # long line of buffers and inverter pairs behind the port.
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set depth 0} {$depth < 40} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          return [$clock_pin getNet]
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    if {$next eq {}} {
      return NULL
    }
    set nets [lsort -unique $next]
  }
  return NULL
}

# Each port is driven from the net one cell above the leaf net that clocks the register
# behind the port's interface, through an inverter where that cell inverts, so the pin
# follows that register's clock closely.
foreach {port data_port} {clk_h_out m_axi_wr_wvalid clk_q_out evt_valid} {
  set leaf [launching_clock_net $data_port]
  if {$leaf eq "NULL"} {
    error "no launching register found behind $data_port"
  }
  set leaf_driver {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set tap $leaf
  set master $forward_buffer
  if {$leaf_driver ne {} && [string match *inv* [[$leaf_driver getMaster] getName]]} {
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set tap [$iterm getNet]
      }
    }
    set master $forward_inverter
  }
  set pin_net [[$block findBTerm $port] getNet]
  lassign [$leaf_driver getLocation] x y
  set driver [add_clock_cell $master ${port}_driver $tap [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  [$block findBTerm $port] disconnect
  [$block findBTerm $port] connect $driver
  odb::dbNet_destroy $pin_net
  $driver rename $port
  puts "clock tree: $port hangs on [$tap getName] through $master, near the register behind $data_port"
}
global_connect

# LEGALIZE
set_placement_padding -masters $padded_cells -left $place_padding -right $place_padding
detailed_placement
check_placement

# The repairs that follow size and remove buffers, the trunk's and the delay cells too,
# unless they are held.
foreach inst [block_insts {string match {clk_*} [$inst getName]}] {
  set_dont_touch [get_cells [$inst getName]]
}

# REPORTS
estimate_parasitics -placement
report_clock_windows
report_clock_latency -digits 3 -scenes slow
report_clock_skew -digits 3 -scenes slow
report_tns
report_wns
save_stage 3_1_clock_tree
