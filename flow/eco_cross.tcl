source [file join [file dirname [info script]] common.tcl]

# CROSSING REGISTERS
# The own crossing report of full25 found 44 functional clk_h to clk pairs over the
# 0.6 ns limit at ss (worst 0.608 ns), all into the five lane 1 registers below, which
# hang on the earliest leaves of lane 1's unit gate (3.988 to 4.012 ns at ss), from
# the translation cache's and the hole map's registers on clk_h (4.59 to 4.62 ns).
# The clock passes of the ECO keep clk's gates at 4.05 ns or later by the whole
# gate's window, which these leaves sit under. Each leaf's share of the five moves
# behind a skew buffer of its own, placed at the first of them. In a trial on full25's
# layout the buffers took the five to 4.26 to 4.31 ns, the crossing report passed at
# both corners (worst functional pair 0.595 ns at ss), setup and hold in one-corner
# sessions stayed as they were, and shift-mode hold into the five read 0.21 ns or more
# at ff. The last rounds after this stage repair what the move costs.
set cross_registers {
  {g_lane[1].u_lane/xl_req_valid$_DFFE_PN0P_}
  {g_lane[1].u_lane/xl_open$_DFF_PN0_}
  {g_lane[1].u_lane/page_xl_ptr[0]$_DFFE_PN0P_}
  {g_lane[1].u_lane/page_xl_ptr[1]$_DFFE_PN0P_}
  {g_lane[1].u_lane/hs_valid$_DFFE_PN0P_}
}
set cross_buffer sky130_fd_sc_hd__clkbuf_4
# A register moves only with this much setup slack on the paths out of it (ns, ss) and
# this much hold slack on the paths into it (ns, both corners); the buffer adds about
# 0.3 ns at ss and 0.1 ns at ff.
set cross_out_slack 0.35
set cross_hold_slack 0.15

set ::clock_tree_built 1
load_stage 5_eco all
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {scene end} {func_slow max shift_slow max func_fast min shift_fast min} {
  read_spef -corner $scene $results/5_eco_$end.spef
}
source $results/5_eco_rounds_state.tcl

# Every listed register must exist, be clocked by clk alone and have the room; a
# register that does not stops the stage.
set_mode func
set by_leaf {}
foreach name $cross_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco cross: no register $name"
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
    error "eco cross: $name is not clocked by clk alone"
  }
  set out_slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 5] {
      set out_slack [expr {min($out_slack, [get_property $path slack])}]
    }
  }
  set hold_slack 1e9
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -to [get_cells $name] -path_delay min -group_path_count 5] {
      set hold_slack [expr {min($hold_slack, [get_property $path slack])}]
    }
  }
  set_mode func
  puts [format "eco cross: %s at %.3f ns, setup out %.3f ns, hold in %.3f ns" $name \
    [get_property $clock_pin arrival_max_rise] $out_slack $hold_slack]
  if {$out_slack < $cross_out_slack || $hold_slack < $cross_hold_slack} {
    error "eco cross: $name has no room for a skew buffer"
  }
  set iterm [$inst findITerm CLK]
  dict lappend by_leaf [[$iterm getNet] getName] $iterm
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set index 0
dict for {leaf iterms} $by_leaf {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set net [add_clock_cell $cross_buffer clk_cross_$index [$block findNet $leaf] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  move_loads $iterms $net
  puts "eco cross: [llength $iterms] registers of $leaf behind clk_cross_$index"
  incr index
}

# The new buffers are legalized with every other cell locked, and the nets at them
# routed again, with the quiet nets' rules as the ECO leaves them.
set changed {}
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $padded_cells -left $place_padding -right $place_padding
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco cross: [llength $changed] cells new, [dict size $nets] nets routed again"
protect_quiet_nets
foreach name $quiet_lifted {
  assign_ndr -ndr [expr {$name in $widened ? "quiet_widest_spacing" : "quiet_wide_spacing"}] -net $name
  set_net_routing -layers $quiet_layers [get_nets $name]
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
  -output_drc $reports/eco_cross_drc.rpt -verbose 1
for {set antenna_round 0} {$antenna_round < $antenna_eco_rounds} {incr antenna_round} {
  set faults [check_antennas -report_file $reports/antenna_eco_cross.rpt]
  if {![string is integer -strict $faults] || $faults == 0} break
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
    -output_drc $reports/eco_cross_drc.rpt -verbose 1
}

set_placement_padding -masters $padded_cells -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement
save_stage 5_eco_cross
