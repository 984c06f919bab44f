source [file join [file dirname [info script]] settings.tcl]

# INPUTS
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set slow_libs [concat $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(MACRO_LIBS)]
set fast_libs [concat $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $::env(MACRO_LIBS)]
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)
set rc_rules $platform/rcx_patterns.rules
set cts_tool_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : {}}]
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]

set_thread_count $::env(THREADS)

proc read_libraries {{corners_only 1}} {
  global tech_lef cell_lef macro_lefs slow_libs fast_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {!$corners_only} {
    foreach lib [concat $slow_libs $fast_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Functional and shift constraints as two modes, each timed at both corners, so that
# repairs keep both. The scan muxes' path and the reset bypass are timed only in shift.
proc read_modes {} {
  global func_sdc shift_sdc slow_libs fast_libs
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  if {[info exists ::clock_tree_built]} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene func_fast -mode func -liberty $fast_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode func
}

# Both SDCs hold scan_en and test_mode constant, so the timer gives their trees no slew
# and the repairs leave them alone. Their case is lifted for one design-rule repair and
# then set again.
proc repair_test_nets {slew_margin} {
  set cases {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}
  dict for {mode ports} $cases {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $ports]]
  }
  repair_design -slew_margin $slew_margin
  dict for {mode ports} $cases {
    set_mode $mode
    dict for {port value} $ports {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}

# A stage is loaded with the functional mode alone, or with both modes (modes all).
proc load_stage {name {modes func}} {
  global results func_sdc platform dont_use_cells clock_wire_layers
  if {$modes eq "all"} {
    read_libraries 0
    read_db $results/$name.odb
    read_modes
  } else {
    read_libraries
    read_db $results/$name.odb
    read_sdc $func_sdc
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells

  # Clock nets are routed on met3 and met4 only, and estimated so.
  set_wire_rc -clock -layers $clock_wire_layers
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc report_stage {name} {
  global reports
  set report [open $reports/$name.txt w]
  puts $report "stage $name"
  close $report
  report_design_area
  report_design_area >> $reports/$name.txt
}

# Tcl lists of odb objects by a test on each, for the queries of the stages.
proc block_insts {test} {
  set lambda [list inst $test]
  set chosen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[apply $lambda $inst]} {
      lappend chosen $inst
    }
  }
  return $chosen
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# The clock muxes and the divider flops that feed them make the root of every tree.
# Placement repair may put buffers between a divider flop and its mux, so the search
# walks back through them.
proc clock_root_cells {} {
  set muxes [block_insts {string match u_clock_reset/u_clk_?_mux/* [$inst getName]}]
  set divider {}
  foreach mux $muxes {
    set front [lmap iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set inst [$driver getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend divider $inst
          } else {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return [list $muxes [lsort -unique $divider]]
}

# Late arrivals at the slow corner over the registers of one clock. The divider is left
# out, since its clock pin is no leaf of its tree.
proc leaf_window {clock} {
  if {![info exists ::leaf_skip]} {
    set ::leaf_skip [lmap inst [lindex [clock_root_cells] 1] {string map {\\ {}} [$inst getName]}]
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $::leaf_skip} continue
    if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc under_unit {inst unit} {
  return [regexp "^[string map {. \\.} $unit]\[/.\]" [$inst getName]]
}

# Leaf windows of the three trees against the limits on insertion, skew and crossings
proc report_clock_windows {} {
  global clock_skew_max clock_latency_max_clk clock_latency_max_divided
  foreach clock {clk clk_h clk_q} {
    set window($clock) [leaf_window $clock]
    lassign $window($clock) low high
    set limit [expr {$clock eq "clk" ? $clock_latency_max_clk : $clock_latency_max_divided}]
    puts [format "clock tree: %-5s leaves %.3f to %.3f ns (slow), skew %.3f of %.2f, insertion %s %.2f" \
      $clock $low $high [expr {$high - $low}] $clock_skew_max [expr {$high <= $limit ? "within" : "over"}] $limit]
  }
  foreach other {clk_h clk_q} {
    lassign $window(clk) low high
    lassign $window($other) other_low other_high
    set spread [expr {max($high - $other_low, $other_high - $low)}]
    puts [format "clock tree: clk to %s pairs differ by %.3f ns at most, limit %.2f" $other $spread $clock_skew_max]
  }
}

# CLOCK TREE HELPERS
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A buffer or inverter placed at x, y (um) behind in_net; it drives a new clock net of
# its own name, which is returned.
proc add_clock_cell {master name in_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A net may not share its cell's name, or the netlist written from the layout
  # cannot be read back.
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $in_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $out
}

proc sink_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Register and SRAM clock pins below a clock net, through buffers, inverters and gates
proc clock_sinks {net} {
  global clock_gate_pattern
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] in {CLK CLK_N} \
          && ![string match $clock_gate_pattern [$master getName]])} {
          lappend sinks $iterm
          continue
        }
        set out [output_net_of $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# The point of a group nearest to its centre, which is a placed cell and so clear of
# macros and the notch
proc group_centre {points} {
  set count [llength $points]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set best {}
  set best_distance Inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best [lrange $point 0 1]
      set best_distance $distance
    }
  }
  return $best
}

# A point moved out of the macros' halos and the notch, to the nearest free edge
proc free_spot {x y} {
  global clock_keepouts
  foreach box $clock_keepouts {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x1 - $x}] 0] [list [expr {$x2 - $x}] 0] \
      [list 0 [expr {$y1 - $y}]] [list 0 [expr {$y2 - $y}]]]
    set move [lindex [lsort -real -command {apply {{a b} {
      expr {abs([lindex $a 0]) + abs([lindex $a 1]) < abs([lindex $b 0]) + abs([lindex $b 1]) ? -1 : 1}
    }}} $moves] 0]
    set x [expr {$x + [lindex $move 0]}]
    set y [expr {$y + [lindex $move 1]}]
  }
  return [list $x $y]
}

proc clock_keepout_boxes {} {
  global macro_halo notch_x notch_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [block_insts {is_macro $inst}] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  lappend boxes [list [expr {$notch_x - $macro_halo}] [expr {$notch_y - $macro_halo}] \
    [expr {$width + 1.0}] [expr {$height + 1.0}]]
  return $boxes
}

# Halves of a group, cut across its longer side, until none holds more than most
proc split_group {points most} {
  if {[llength $points] <= $most} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [split_group [lrange $sorted $half end] $most]]
}

# Groups cut in halves across their longer side until none spans more than span um
# of half perimeter
proc split_span {groups span} {
  set result {}
  foreach group $groups {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span || [llength $group] < 2} {
      lappend result $group
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend result {*}[split_span [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] $span]
  }
  return $result
}

# Length of the minimum spanning tree of points {x y ...} in um, with Manhattan edges
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set reach [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  lset reach 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $joined $index]} continue
      if {$best < 0 || [lindex $reach $index] < [lindex $reach $best]} {
        set best $index
      }
    }
    lset joined $best 1
    set total [expr {$total + [lindex $reach $best]}]
    lassign [lindex $points $best] x y
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $joined $index]} continue
      lassign [lindex $points $index] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < [lindex $reach $index]} {
        lset reach $index $distance
      }
    }
  }
  return $total
}

# Gate tree: a buffer beside the gate drives a buffer at each compact group of its
# registers. Returns 0 where the gate has few registers, or so many groups that the
# builder's tree serves better.
# A trunk that drove 24 leaves, or leaves up to 1.9 mm from the gate (the page number
# banks), ran 1.8 to 2.1 mm of wire and read 0.70 to 0.81 ns of slew at its leaves at
# ss (full17, limit 0.75), about 0.36 ns a millimetre; trunks of 1.2 mm read 0.48. Where
# the shortest tree of straight wires joining the gate and the leaves is longer than
# gate_trunk_wire, the leaves are cut into branches of at most gate_branch_leaves
# within gate_branch_span, and the trunk drives a branch buffer at the middle of each,
# with a repeater halfway to a branch further than gate_branch_reach. Cut by leaf count
# as well, the ingress entries' trees took the extra level and came out 0.2 ns later
# than the rest of clk on the routes.
proc build_gate_tree {net prefix} {
  global gate_leaf_sinks gate_leaf_span gate_leaf_groups gate_trunk_buffer gate_leaf_buffer \
    gate_trunk_wire gate_branch_leaves gate_branch_span gate_branch_reach gate_branch_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  set source {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    if {[$iterm isOutputSignal]} {
      set source [lrange $point 0 1]
    } elseif {[$iterm isInputSignal]} {
      lappend points $point
    }
  }
  if {[llength $points] <= $gate_leaf_sinks} {
    return 0
  }
  set groups [split_span [split_group $points $gate_leaf_sinks] $gate_leaf_span]
  if {[llength $groups] > $gate_leaf_groups} {
    return 0
  }
  set trunk_spot [free_spot {*}$source]
  set trunk [add_clock_cell $gate_trunk_buffer ${prefix}_trunk $net {*}$trunk_spot]
  set spots [lmap group $groups {concat [free_spot {*}[group_centre $group]] [list $group]}]
  if {[spanning_length [concat [list $trunk_spot] $spots]] <= $gate_trunk_wire} {
    set branches [list [list $trunk $spots]]
  } else {
    set branches {}
    set index 0
    foreach part [split_span [split_group $spots $gate_branch_leaves] $gate_branch_span] {
      lassign [free_spot {*}[group_centre $part]] x y
      set in_net $trunk
      set distance [expr {abs($x - [lindex $trunk_spot 0]) + abs($y - [lindex $trunk_spot 1])}]
      if {$distance > $gate_branch_reach} {
        set in_net [add_clock_cell $gate_trunk_buffer ${prefix}_far_trunk$index $net {*}$trunk_spot]
        set in_net [add_clock_cell $gate_branch_buffer ${prefix}_repeater$index $in_net \
          {*}[free_spot [expr {($x + [lindex $trunk_spot 0]) / 2}] [expr {($y + [lindex $trunk_spot 1]) / 2}]]]
      }
      lappend branches [list [add_clock_cell $gate_branch_buffer ${prefix}_branch$index $in_net $x $y] $part]
      incr index
    }
  }
  set index 0
  foreach branch $branches {
    lassign $branch branch_net part
    foreach spot $part {
      lassign $spot x y group
      set leaf [add_clock_cell $gate_leaf_buffer ${prefix}_leaf$index $branch_net $x $y]
      move_loads [lmap point $group {lindex $point 2}] $leaf
      incr index
    }
  }
  return 1
}

# Leaf groups: the sinks in each square of a grid of tap_pitch um, with squares of
# fewer than tap_min_sinks joined to the nearest larger group, and groups of more than
# tap_max_sinks cut in halves. A clock gate is a group of its own: in a group with
# registers, the builder would delay them all by the time of the gate's own tree.
# Where a net drives gates alone (gates_as_sinks), they are grouped like registers.
proc tap_groups {points {gates_as_sinks 0} {min_sinks {}}} {
  global tap_pitch tap_min_sinks tap_max_sinks clock_gate_pattern
  if {$min_sinks eq {}} {
    set min_sinks $tap_min_sinks
  }
  set squares {}
  set gates {}
  foreach point $points {
    if {!$gates_as_sinks && [string match $clock_gate_pattern [[[[lindex $point 2] getInst] getMaster] getName]]} {
      lappend gates [list $point]
      continue
    }
    dict lappend squares "[expr {int([lindex $point 0] / $tap_pitch)}] [expr {int([lindex $point 1] / $tap_pitch)}]" $point
  }
  set large {}
  set small {}
  dict for {square group} $squares {
    if {[llength $group] >= $min_sinks} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  if {![llength $large]} {
    return [concat [list [concat {*}[dict values $squares]]] $gates]
  }
  foreach group $small {
    lassign [group_centre $group] x y
    set best 0
    set best_distance Inf
    set index 0
    foreach other $large {
      lassign [group_centre $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset large $best [concat [lindex $large $best] $group]
  }
  set groups $gates
  foreach group $large {
    lappend groups {*}[split_group $group $tap_max_sinks]
  }
  return $groups
}

# Tap star: the loads of a clock net are cut into compact groups, and a line of
# inverters runs straight from the net's driver to an inverter tap in each group. The
# lines start next to the driver, behind levels of fan-out inverters that each drive
# star_fanout cells, so every cell there drives short stubs only. A line holds an odd
# or even number of inverters, so that each tap sees an even number before it. The tap
# nets are returned for the tree builder.
proc build_tap_star {net prefix {gates_as_sinks 0} {apart {}}} {
  global tree_inverter tree_spacing star_fanout star_spread clock_gate_pattern
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  set source {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    if {[$iterm isOutputSignal]} {
      set source [lrange $point 0 1]
    } elseif {[$iterm isInputSignal]} {
      lappend points $point
    }
  }
  # Sinks listed apart are grouped among themselves, each square on its own tap.
  set near {}
  set far {}
  foreach point $points {
    if {[lindex $point 2] in $apart} {
      lappend far $point
    } else {
      lappend near $point
    }
  }
  set groups [tap_groups $near $gates_as_sinks]
  if {[llength $far]} {
    lappend groups {*}[tap_groups $far $gates_as_sinks 1]
  }
  if {[llength $groups] == 1} {
    return [list $net]
  }
  lassign [free_spot {*}$source] x1 y1

  # Fan-out levels at the root, each cell driving star_fanout cells of the next
  set gates [llength [lmap group $groups {
    if {$gates_as_sinks || ![string match $clock_gate_pattern [[[[lindex $group 0 2] getInst] getMaster] getName]]} continue
    set group
  }]]
  set counts [list [expr {max(1, int(ceil(([llength $groups] - $gates) / double($star_fanout))))}]]
  while {[lindex $counts 0] > 1} {
    set counts [linsert $counts 0 [expr {int(ceil([lindex $counts 0] / double($star_fanout)))}]]
  }
  set fan_nets [list $net]
  set levels 0
  foreach count $counts {
    set parents $fan_nets
    set fan_nets {}
    for {set fan 0} {$fan < $count} {incr fan} {
      set parent [lindex $parents [expr {$fan / $star_fanout}]]
      lappend fan_nets [add_clock_cell $tree_inverter ${prefix}_fan${levels}_$fan $parent $x1 $y1]
    }
    if {!$levels} {
      set root_net [lindex $fan_nets 0]
    }
    incr levels
  }

  # A gate's line starts at the root, since the gate and its own tree come on top.
  set taps {}
  set index 0
  foreach group $groups {
    set name ${prefix}_[llength $taps]
    set gate [expr {!$gates_as_sinks && [string match $clock_gate_pattern [[[[lindex $group 0 2] getInst] getMaster] getName]]}]
    set level [expr {$gate ? 1 : $levels}]
    lassign [group_centre $group] x2 y2
    set length [expr {max(1.0, abs($x2 - $x1) + abs($y2 - $y1))}]
    set count [expr {2 * int($length / (2.0 * $tree_spacing)) + ($level + 1) % 2}]
    if {$count == 0 && $length > $tree_spacing / 2.0} {
      set count 2
    }
    if {$gate} {
      set feed $root_net
    } else {
      set feed [lindex $fan_nets [expr {$index / $star_fanout}]]
      incr index
    }
    for {set step 0} {$step < $count} {incr step} {
      set share [expr {$step ? double($step) / $count : min(0.5 / $count, $star_spread / $length)}]
      set spot [free_spot [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
      set feed [add_clock_cell $tree_inverter ${name}_r$step $feed {*}$spot]
    }
    set tap [add_clock_cell $tree_inverter $name $feed $x2 $y2]
    move_loads [lmap point $group {lindex $point 2}] $tap
    lappend taps $tap
  }
  return $taps
}

# Leaf windows, at the slow corner, of the trees below each of the given nets
proc tree_windows {owner count} {
  for {set index 0} {$index < $count} {incr index} {
    set arrivals($index) {}
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $owner $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals([dict get $owner $name]) $arrival
    }
  }
  set windows {}
  for {set index 0} {$index < $count} {incr index} {
    lappend windows [list [tcl::mathfunc::min {*}$arrivals($index)] [tcl::mathfunc::max {*}$arrivals($index)]]
  }
  return $windows
}

# Delay cells go in right behind each net's driver until every window's centre lies
# within the tolerance of the latest one at the start, or of the net's ceiling if that
# is earlier. Behind a clock gate they go ahead of its clock pin instead, so that the
# gate's enable gains the delay as setup slack. With the cells behind the gates, the
# enables of lane 1's final-word gate and of the lane gates missed by up to 0.88 ns at
# placement, from clk_h registers and lane state that launch on leaves 1.5 ns later.
proc balance_trees {nets ceilings} {
  global balance_tolerance balance_rounds pad_cells clock_gate_pattern
  set gate_pads 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set owner {}
  set index 0
  foreach net $nets {
    foreach iterm [clock_sinks $net] {
      dict set owner [sink_name $iterm] $index
    }
    incr index
  }
  for {set round 0} {$round <= $balance_rounds} {incr round} {
    set windows [tree_windows $owner [llength $nets]]
    set centres [lmap window $windows {expr {([lindex $window 0] + [lindex $window 1]) / 2.0}}]
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}$centres]
    }
    set padded 0
    foreach net $nets window $windows centre $centres ceiling $ceilings {
      set late [expr {min($latest, $ceiling) - $centre}]
      puts [format "clock tree: round %d %-36s leaves %.3f to %.3f ns, %.3f ns early" $round [$net getName] {*}$window $late]
      if {$late <= $balance_tolerance || $round == $balance_rounds} continue
      set cell {}
      foreach pad $pad_cells {
        lassign $pad master delay
        if {$delay <= $late + $balance_tolerance / 2.0} {
          set cell $master
          break
        }
      }
      if {$cell eq {}} continue
      set driver [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
      }] 0]
      if {$driver ne {} && [string match $clock_gate_pattern [[$driver getMaster] getName]]} {
        set clock_pin [$driver findITerm CLK]
        lassign [$driver getLocation] x y
        set pad_net [add_clock_cell $cell clk_gate_pad_$gate_pads [$clock_pin getNet] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        move_loads [list $clock_pin] $pad_net
        incr gate_pads
        incr padded
        continue
      }
      set load [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }] 0]
      lassign [[$load getInst] getLocation] x y
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name clk_pad -net_name clk_pad_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
  }
}

# Branches of the gate trees: each branch buffer of a tree whose window's centre lies
# more than branch_tolerance before the latest branch of its own tree gets a delay cell
# ahead of it, until each tree's branches lie together. A far branch's line from its
# own trunk buffer beside the gate runs up to 1 mm, and its registers came 0.35 to
# 0.45 ns after the near branches' at the placement estimate.
proc balance_branches {} {
  global branch_tolerance balance_rounds branch_pad_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set trees {}
  foreach inst [block_insts {regexp {^clk_gate_tree_\d+_branch\d+$} [$inst getName]}] {
    regexp {^(clk_gate_tree_\d+)_branch} [$inst getName] -> tree
    dict lappend trees $tree $inst
  }
  set latest {}
  set pads 0
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set padded 0
    dict for {tree branches} $trees {
      set centres [lmap branch $branches {
        set arrivals [lmap iterm [clock_sinks [output_net_of $branch]] {
          get_property [get_pins [sink_name $iterm]] arrival_max_rise
        }]
        expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
      }]
      if {$round == 0} {
        dict set latest $tree [tcl::mathfunc::max {*}$centres]
      }
      foreach branch $branches centre $centres {
        set late [expr {[dict get $latest $tree] - $centre}]
        if {$late <= $branch_tolerance} continue
        set cell {}
        foreach pad $branch_pad_cells {
          lassign $pad master delay
          if {$delay <= $late + $branch_tolerance / 2.0} {
            set cell $master
            break
          }
        }
        if {$cell eq {}} continue
        set pin [$branch findITerm A]
        lassign [$branch getLocation] x y
        set pad_net [add_clock_cell $cell ${tree}_pad$pads [$pin getNet] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        move_loads [list $pin] $pad_net
        puts [format "clock tree: round %d %s %.3f ns early, %s ahead" $round [$branch getName] $late $cell]
        incr pads
        incr padded
      }
    }
    if {!$padded} break
    estimate_parasitics -placement
  }
  puts "clock tree: [dict size $trees] branched gate trees, $pads delay cells ahead of their branches"
}

# Insertion of each reset tree in functional mode: the latest and earliest arrival at a
# reset pin, less the arrival at the output of the tree's top buffer.
proc report_reset_trees {} {
  global reset_insertion_max
  set over 0
  foreach domain {c h q} {
    set tops [lsort -dictionary [lmap inst [block_insts "string match reset_${domain}_* \[\$inst getName\]"] {$inst getName}]]
    if {![llength $tops]} {
      puts "reset tree $domain: not found"
      continue
    }
    set top [lindex $tops end]
    set insertion {}
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins $top/X] -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        lappend insertion n/a
        continue
      }
      set points [get_property [lindex $paths 0] points]
      set start {}
      foreach point $points {
        if {[get_full_name [get_property $point pin]] eq "$top/X"} {
          set start [get_property $point arrival]
        }
      }
      set end [get_property [lindex $points end] arrival]
      lappend insertion [format %.3f [expr {$end - $start}]]
    }
    lassign $insertion latest earliest
    if {$latest ne "n/a" && $latest > $reset_insertion_max} {
      incr over
    }
    puts "reset tree $domain: from $top, insertion $earliest to $latest ns (at most $reset_insertion_max)"
  }
  return $over
}

# QUIET NETS
# The reset trees, from every RESET_B and SET_B pin back through buffers and inverters,
# and the scan_en and test_mode trees, from their ports forward. All are constant in
# functional mode, and a glitch coupled onto any of them corrupts state.
proc is_repeater {inst} {
  regexp {__(clk)?(buf|inv|bufinv)_\d+$} [[$inst getMaster] getName]
}

proc quiet_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        set driver NULL
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} break
        set net NULL
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            set net [$pin getNet]
          }
        }
      }
    }
  }
  foreach net [test_tree_nets] {
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc test_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {scan_en test_mode} {
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal] && [is_repeater [$pin getInst]]} {
            set out [output_net_of [$pin getInst]]
            if {$out ne "NULL"} {
              lappend next $out
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $nets]
}

# TEST TREES IN TIMING REPAIR
# The scan_en and test_mode trees carry no timed path in either mode, so timing
# repair has no reason to change them. Left free, setup repair took apart the buffer
# tree that repair_design had built for scan_en and strung inverter pairs along the
# SRAMs' channels instead, where no spacing rule could bound their coupling. Their
# nets and repeaters are held for each call, and released after it, so that later
# slew repair can still buffer them.
proc repair_timing_holding_test_trees {args} {
  set held {}
  foreach net [test_tree_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        lappend held [$iterm getInst]
      }
    }
    if {![$net isDoNotTouch]} {
      lappend held $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  catch {repair_timing {*}$args} message options
  foreach object $held {
    $object setDoNotTouch 0
  }
  return -options $options $message
}

# Double spacing left the worst of these nets with coupling at up to 0.56 of their
# capacitance, on long met1 runs beside crossing and parallel signals. Each gets
# wider spacing, and one that spans more than quiet_span_min runs on met3 and met4.
# A net that spans more than quiet_span_long takes the low rule (quiet_low_spacing)
# on met1 and met2 from its first route. These long nets run beside the buses in the
# SRAMs' channels, where the router kept three times the spacing on met3 and met4 and
# still left a bus wire on each side at the edge of the rule (0.57 of the supply in
# full15). A net that has the low rule, from here or from the ECO, keeps it.
# A reset tree's net with several loads over more than quiet_span_trunk takes the low
# rule at quiet_trunk_width. At double width the clk reset tree's top
# net ran 2.07 mm on met1 and met2 and three of its loads read 0.77 to 0.81 ns of slew
# at ss (full16b, limit 0.75).
proc protect_quiet_nets {} {
  global quiet_spacing quiet_layers quiet_span_min quiet_span_long \
    quiet_low_spacing quiet_low_width quiet_low_layers quiet_span_trunk quiet_trunk_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block findNonDefaultRule quiet_spacing] eq "NULL"} {
    create_ndr -name quiet_spacing -spacing $quiet_spacing -width *1
  }
  if {[$block findNonDefaultRule quiet_low_spacing] eq "NULL"} {
    create_ndr -name quiet_low_spacing -spacing $quiet_low_spacing -width $quiet_low_width
  }
  if {[$block findNonDefaultRule quiet_trunk_spacing] eq "NULL"} {
    create_ndr -name quiet_trunk_spacing -spacing $quiet_low_spacing -width $quiet_trunk_width
  }
  set spaced 0
  set lifted {}
  set lowered {}
  foreach net [quiet_nets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr spaced
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "" : [$rule getName]}]
    set loads [llength [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    if {$rule_name eq "quiet_trunk_spacing" || ($span > $quiet_span_trunk && $loads > 1 \
      && [string match reset_* [$net getName]])} {
      assign_ndr -ndr quiet_trunk_spacing -net [$net getName]
      lappend lowered [get_nets [$net getName]]
      continue
    }
    if {$rule_name eq "quiet_low_spacing" || $span > $quiet_span_long} {
      assign_ndr -ndr quiet_low_spacing -net [$net getName]
      lappend lowered [get_nets [$net getName]]
      continue
    }
    if {$rule_name ni {quiet_wide_spacing quiet_widest_spacing}} {
      assign_ndr -ndr quiet_spacing -net [$net getName]
    }
    if {$span > $quiet_span_min} {
      lappend lifted [get_nets [$net getName]]
    }
  }
  if {[llength $lifted]} {
    set_net_routing -layers $quiet_layers $lifted
  }
  if {[llength $lowered]} {
    set_net_routing -layers $quiet_low_layers $lowered
  }
  puts "quiet nets: $spaced spaced, [llength $lifted] of them kept on $quiet_layers, [llength $lowered] on $quiet_low_layers"
}

# Quiet net names for the router's -first_nets
proc quiet_net_names {} {
  lmap net [quiet_nets] {$net getName}
}

# VIA RESISTANCE
# The cut layers' resistance as the technology LEF gives it, in place of the
# platform's wire values, for extraction with the kit's rules.
proc use_kit_via_resistance {} {
  global tech_lef
  set tech [ord::get_db_tech]
  set lef [open $tech_lef]
  set layer {}
  set cut 0
  set count 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
      set cut 0
    }
  }
  close $lef
  if {$count == 0} {
    error "no cut resistance found in $tech_lef"
  }
}

# The quiet nets with the capacitance of their loads' pins at the first library read,
# as the coupling report takes them
proc write_quiet_table {file} {
  set table [open $file w]
  puts $table "net\ttree\tpin_pf"
  foreach net [quiet_nets] {
    if {[$net isSpecial]} continue
    set capacitance 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set port [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {$port ne ""} {
        set capacitance [expr {$capacitance + [get_property $port capacitance]}]
      }
    }
    puts $table [format "%s\tquiet\t%.6f" [$net getName] $capacitance]
  }
  close $table
}
