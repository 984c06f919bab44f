source [file join [file dirname [info script]] common.tcl]

# The ECO's own settings, beside those in settings.tcl
set quiet_detour 2.0               ;# routed over straight length above which a long low-rule net is lifted
set eco_clk_skew_latest 4.15       ;# ns, latest clk register that the useful-skew step may delay
set eco_divided_latest 4.60        ;# ns at ss on sign-off's extraction, latest register of a clk_h or clk_q tap
set eco_divided_earliest 4.15      ;# ns, the same for the earliest
# A delay cell is made smaller only into one of these. A clkbuf_2 in place of a
# clkbuf_4 ahead of a clkinv_16 gave 0.353 ns of slew and made its tap later (full22).
set eco_swap_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_8}
# The last clock balance, after the timing rounds, on sign-off's extraction of their
# routes. A step may pass the latest aim by eco_clk_step, and the last rounds moved
# clk's latest register by 0.02 ns in the trial of this stage, so the aim stands
# 0.14 ns below the insertion limit (4.5 ns).
set eco_final_clk_latest 4.36      ;# ns at ss, latest clk register of a group (a step may pass it by eco_clk_step)
set eco_final_clk_earliest 4.05    ;# ns, the same for the earliest
# The same for the taps of clk_h and clk_q. In the trial, 44 clk_h to clk pairs missed
# the crossing limit by up to 8 ps, from translation cache registers at 4.59 ns into
# lane 1's ungated registers at 3.99 ns.
set eco_final_divided_latest 4.55  ;# ns at ss, latest register of a clk_h or clk_q tap
set eco_final_passes 5             ;# balance passes after the rounds, each measured on new routes
set eco_last_rounds 2              ;# repair rounds after the clock passes, on sign-off's extraction
set eco_finish_tries 2             ;# runs of the last rounds again where the finished layout misses
set eco_detour 4.0                 ;# routed over straight length above which a net is routed again in the last rounds
set eco_detour_min 600.0           ;# um, the same nets' least routed length
set eco_split_slew 0.60            ;# ns at ss, a gate tree's buffer output above which its loads are split

set ::clock_tree_built 1
# A run may resume after the timing rounds (ECO_RESUME=rounds) from the database that
# they saved, to repeat the clock passes and what follows them, or from the finished
# layout (ECO_RESUME=last), to repeat its last rounds as the stage does when its final
# report misses (FINISH below).
set resume_from [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
if {$resume_from ni {"" rounds last}} {
  error "eco: ECO_RESUME is rounds or last, not $resume_from"
}
set resume [expr {$resume_from ne ""}]
load_stage [dict get {"" 4_3_fill rounds 5_eco_rounds last 5_eco} $resume_from] all
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The own timing reports refuse a SPEF whose rules are not their corner's, so each
# file is written with a note of its rules and its checksum.
proc write_spef_rules {spef rules} {
  set sum [lindex [exec sha256sum $spef] 0]
  set note [open $spef.rules w]
  puts $note "rules $rules"
  puts $note "sha256 $sum"
  close $note
}

# PARASITICS
# The repairs read the kit's rules for each end of the RC spread, slow scenes at max
# and fast at min, as sign-off does. With the platform's nominal rules, the last round
# passed a net at 0.7584 ns of slew and a path at -0.0013 ns that sign-off then failed.
# The timer sees an extraction only through a SPEF. The platform's wire values set
# via3 and via4 at a tenth of the kit's resistance and less, so the extraction takes
# the cuts' own values from the technology LEF, as sign-off does; without them the
# clk tree read 0.16 ns early at ss.
# Each scene reads its own file. A scene defined again would not replace the first,
# and both would be timed.
proc read_corner_parasitics {name} {
  global results
  use_kit_via_resistance
  foreach end {max min} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$end.calibre
    extract_parasitics -ext_model_file $rules
    write_spef $results/${name}_$end.spef
    write_spef_rules $results/${name}_$end.spef $rules
  }
  foreach {scene end} {func_slow max shift_slow max func_fast min shift_fast min} {
    read_spef -corner $scene $results/${name}_$end.spef
  }
}
if {!$resume} {
  read_corner_parasitics 4_3_fill
  report_tns
  report_wns
  report_worst_slack -min
}

# COUPLING
# A quiet net whose coupling still exceeds quiet_repair_ceiling of its capacitance on
# either extraction has long neighbours within the spacing rule's reach on met3 or
# met4, whose thick sides couple most. Such a net is routed again with a wider rule,
# and with the widest if it is still over, which only these few nets can afford. This
# comes ahead of the timing rounds, so that they see the new routes. The share is
# taken on sign-off's own extraction of the routes (flow/extract_rc.tcl): this
# session's extraction read up to a third less coupling on the spaced nets, and
# passed seven nets that sign-off's extraction put over the ceiling.
set coupling_script [file join [file dirname [info script]] .. scripts coupling_report.py]
set extract_script [file join [file dirname [info script]] extract_rc.tcl]
foreach {rule spacing} [list quiet_wide_spacing $quiet_wide_spacing quiet_widest_spacing $quiet_widest_spacing] {
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing $spacing -width *1
  }
}

# The route stages made the low rule for the long quiet nets, and the database keeps it.
if {[$block findNonDefaultRule quiet_low_spacing] eq "NULL"} {
  create_ndr -name quiet_low_spacing -spacing $quiet_low_spacing -width $quiet_low_width
}
set widened {}
set quiet_lifted {}
proc quiet_nets_over {stage round ceiling} {
  global results reports coupling_script extract_script
  write_quiet_table $results/quiet_nets.tsv
  write_def $results/quiet_check.def
  set ::env(RC_DEF) $results/quiet_check.def
  set ::env(RC_SPEF_PREFIX) $results/quiet_check
  if {[catch {exec $::env(OPENROAD_EXE) -threads $::env(THREADS) -no_init -exit $extract_script \
    >& $reports/quiet_extract_${stage}_$round.log} message]} {
    error "sign-off extraction of the quiet nets failed: $message"
  }
  set names {}
  foreach end {max min} {
    file delete $results/quiet_over.txt
    catch {exec python3 $coupling_script --spef $results/quiet_check_$end.spef --nets $results/quiet_nets.tsv \
      --ceiling $ceiling --report $reports/coupling_${stage}_${round}_$end.txt --over $results/quiet_over.txt}
    if {![file exists $results/quiet_over.txt]} {
      error "coupling report wrote no list of nets over the ceiling"
    }
    set listing [open $results/quiet_over.txt]
    lappend names {*}[split [string trim [read $listing]] "\n"]
    close $listing
  }
  set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
  puts "eco: coupling $stage round $round, [llength $names] quiet nets over $ceiling"
  return $names
}

# Called between global_route -start_incremental and -end_incremental. Between the
# timing rounds (lower 1), a net that is still over with a wider rule moves to met1 and
# met2 with the low rule (quiet_low_spacing), as the long nets do from the first route,
# and stays there: if it is over again it is routed there again. These nets run along
# the channels between the SRAMs, where the router writes a wire whose spacing it
# cannot keep as TAPER, at the default spacing. There ten times the spacing raised a
# net from 0.34 to 0.41 (full11), where met1 and met2 took two of three such nets
# below 0.30 (closure_07). Met1 and met2 are less than half as thick as met3 and met4,
# so a side wire couples less at equal spacing. On full14's layout, net121194 read
# 0.365 at min RC with the widest spacing on met3 and met4, 0.408 at double width
# there, and 0.305 with the widest spacing on met1 and met2, against 0.338 with the
# wide spacing there (runs/closure_10).
proc widen_quiet_nets {names {lower 0}} {
  global block widened quiet_layers quiet_low_layers quiet_lifted
  foreach name $names {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "" : [$rule getName]}]
    if {$name in $quiet_lifted} {
      assign_ndr -ndr quiet_widest_spacing -net $name
      if {$name ni $widened} {
        lappend widened $name
      }
    } elseif {$rule_name eq "quiet_trunk_spacing"} {
      set_net_routing -layers $quiet_low_layers [get_nets $name]
    } elseif {($lower && $rule_name in {quiet_wide_spacing quiet_widest_spacing}) || $rule_name eq "quiet_low_spacing"} {
      assign_ndr -ndr quiet_low_spacing -net $name
      set_net_routing -layers $quiet_low_layers [get_nets $name]
    } elseif {$name in $widened} {
      assign_ndr -ndr quiet_widest_spacing -net $name
    } else {
      assign_ndr -ndr quiet_wide_spacing -net $name
      lappend widened $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets that the router's last report lists as open
proc open_nets {} {
  global reports
  set names {}
  set handle [open $reports/eco_drc.rpt]
  set type {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {$type eq "Open" && [regexp {srcs: net:(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  return [lsort -unique $names]
}

proc route_quiet_round {} {
  global reports top_signal_layer antenna_eco_rounds antenna_margin
  detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
  for {set antenna_round 0} {$antenna_round < $antenna_eco_rounds} {incr antenna_round} {
    set faults [check_antennas -report_file $reports/antenna_eco.rpt]
    if {![string is integer -strict $faults] || $faults == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
      -output_drc $reports/eco_drc.rpt -verbose 1
  }
}

# A net that the router leaves open at its wider rule goes back to the rule it had
# and is routed again, and the rounds end there. On full21's routes the second round
# put eleven nets at the widest spacing, and the router left all eleven open at
# their pins.
proc repair_quiet_coupling {stage ceiling rounds} {
  global block
  for {set round 0} {$round < $rounds} {incr round} {
    set names [quiet_nets_over $stage $round $ceiling]
    if {![llength $names]} break
    set before {}
    foreach name $names {
      set rule [[$block findNet $name] getNonDefaultRule]
      dict set before $name [expr {$rule eq "NULL" ? "" : [$rule getName]}]
    }
    remove_fillers
    global_route -start_incremental
    widen_quiet_nets $names
    global_route -end_incremental
    route_quiet_round
    set open [lmap name [open_nets] {
      if {$name ni $names} continue
      set name
    }]
    if {[llength $open]} {
      global_route -start_incremental
      foreach name $open {
        set net [$block findNet $name]
        set rule [dict get $before $name]
        if {$rule eq ""} {
          $net setNonDefaultRule NULL
        } else {
          assign_ndr -ndr $rule -net $name
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      route_quiet_round
      puts "eco: coupling $stage round $round, [llength $open] nets open at the wider rule went back: $open"
      read_corner_parasitics 5_eco_round
      break
    }
    read_corner_parasitics 5_eco_round
  }
}
if {!$resume} {
  repair_quiet_coupling before $quiet_repair_ceiling $quiet_repair_rounds
}

# LONG QUIET LINES
# A quiet net on met1 and met2 can detour far round the congestion there. One reset
# line between two buffers 0.59 mm apart ran 1.92 mm and read 0.92 ns of slew at ss on
# sign-off's extraction, against 0.75 (first 1.2 layout), where the flow's own
# extraction kept it under the limit. A low-rule net whose route is longer than
# quiet_low_wire_max between a driver and one load gets a buffer of the driver's kind
# halfway, with the same rule on both halves. A tree's top net is left alone: split,
# it delayed the clk_h reset tree by 0.8 ns.
proc split_long_quiet_lines {} {
  global block quiet_low_wire_max quiet_low_layers
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [quiet_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "quiet_low_spacing" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] <= $quiet_low_wire_max * $dbu} continue
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq {} || [llength $loads] != 1} continue
    lassign [$driver getLocation] x1 y1
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set x2 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y2 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name [$net getName]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_split]
    set half [odb::dbNet_create $block ${name}_split_out]
    [lindex [lmap iterm [$buffer getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0] connect $net
    [lindex [lmap iterm [$buffer getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0] connect $half
    $buffer setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      set load [$iterm getInst]
      set load_held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $half
      $load setDoNotTouch $load_held
    }
    odb::dbWire_destroy [$net getWire]
    assign_ndr -ndr quiet_low_spacing -net [$half getName]
    set_net_routing -layers $quiet_low_layers [get_nets [list $name [$half getName]]]
    $net setDoNotTouch $held
    $half setDoNotTouch $held
    $buffer setDoNotTouch [$driver isDoNotTouch]
    incr split
  }
  puts "eco: $split long quiet lines split"
}

# DETOURS
# A low-rule net with several loads can detour as far round the congestion on met1
# and met2 as a single line does, and a split does not stop it. A reset branch of the
# clk_h tree whose buffer and four loads lie within 0.8 mm of wire ran 2.12 mm there,
# and two of its loads read 1.08 ns of slew at ss (trial layout of 9c12a67, limit
# 0.75). Such a net, routed over quiet_low_wire_max and over quiet_detour times the
# shortest tree of straight wires joining its pins, is routed again on met3 and met4
# with the wide rule, and the coupling rounds widen it there rather than lower it.
proc lift_detoured_quiet_nets {} {
  global block quiet_low_wire_max quiet_detour quiet_layers quiet_lifted
  set dbu [$block getDbUnitsPerMicron]
  foreach net [quiet_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ni {quiet_low_spacing quiet_trunk_spacing} || [$net getWire] eq "NULL"} continue
    set length [expr {double([[$net getWire] getLength]) / $dbu}]
    if {$length <= $quiet_low_wire_max} continue
    set points {}
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads < 2} continue
    set shortest [spanning_length $points]
    if {$length <= $quiet_detour * $shortest} continue
    set name [$net getName]
    assign_ndr -ndr quiet_wide_spacing -net $name
    set_net_routing -layers $quiet_layers [get_nets $name]
    odb::dbWire_destroy [$net getWire]
    lappend quiet_lifted $name
    puts [format "eco: %s routed %.0f um on the low layers, %.0f um of straight tree, lifted to %s" \
      $name $length $shortest $quiet_layers]
  }
  puts "eco: [llength $quiet_lifted] detoured quiet nets lifted"
}

# USEFUL SKEW
# A register whose setup still fails after a round, while every path out of it keeps
# at least 0.25 ns, moves behind a clock buffer at its leaf. The tree builder
# leaves registers of one lane tree up to 0.36 ns apart, and the burst count of a
# lane (four full adders after a compare) missed by 0.056 ns at ss on sign-off's
# extraction where its outgoing paths kept 0.27 ns (first 1.2 layout). A register
# whose clock arrives later than eco_clk_skew_latest keeps its leaf, since the
# buffer adds up to 0.3 ns there. The guard stood 0.6 ns below the insertion limit
# until the clock balance of round 0 put every clk register at 3.95 ns or later; the
# burst count of lane 1 then missed by 0.025 ns at ss with no register moved
# (trial layout of 9c12a67). The buffer is a clkbuf_4: with the lower guard,
# clkbuf_2 skew buffers took up to five registers and left their clock pins at
# 161 ps of slew at tt, where sign-off allows 150 (full18).
proc skew_failing_registers {} {
  global block eco_clk_skew_latest
  set skew_buffer sky130_fd_sc_hd__clkbuf_4
  set skew_out_slack 0.25
  set skew_latest $eco_clk_skew_latest
  set dbu [$block getDbUnitsPerMicron]
  set by_leaf {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![get_property $cell is_sequential]} continue
    set out [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set out_slack 1e9
    foreach q $out {
      foreach p [find_timing_paths -from $q -path_delay max] {
        set out_slack [expr {min($out_slack, [get_property $p slack])}]
      }
    }
    if {$out_slack < $skew_out_slack} continue
    set inst [$block findInst [get_full_name $cell]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    # A clock gate's enable is an endpoint too, and a gate has no register clock pin.
    set register_clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $register_clock]} continue
    set arrival [get_property [lindex $register_clock 0] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > $skew_latest} continue
    dict lappend by_leaf [[$clock_pin getNet] getName] $clock_pin
  }
  set moved 0
  set index 0
  dict for {leaf pins} $by_leaf {
    set pins [lsort -unique $pins]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    # A later call finds the names of the earlier calls' buffers taken.
    while {[$block findInst clk_skew_$index] ne "NULL"} {
      incr index
    }
    set net [add_clock_cell $skew_buffer clk_skew_$index [$block findNet $leaf] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    move_loads $pins $net
    incr moved [llength $pins]
    incr index
  }
  puts "eco: $moved failing registers behind $index skew buffers"
}

# CLOCK BALANCE ON THE ROUTES
# The tree stage balances the clk gates on the placement estimate, and routing then
# moves them apart: in full17 a gate's clock pin arrived 0.14 to 0.40 ns later on the
# extracted routes than placement had estimated, and its registers 0.01 to 0.37 ns
# later again. Gates that placement put early got delay cells ahead of them, and the
# latest of all (a lane 0 FIFO quarter entry, 4.605 ns at ss against 4.5) stood
# behind 0.675 ns of them. Here each clk gate's register window is read on the
# extracted routes at the slow corner: a gate whose latest register is later than
# eco_clk_latest loses delay cells ahead of it, or has them made smaller, step by
# step while a step fits the excess, and a gate or a leaf buffer of the ungated
# registers whose earliest register is earlier than eco_clk_earliest gets one, as
# long as its latest register stays within eco_clk_latest. A delay cell's delay is judged from the cells of its
# kind already on the routes. The windows are read on sign-off's extraction of the
# routes, from the coupling check just before: on full17's routes this session's
# extraction put clk's latest register at 4.447 ns and sign-off's at 4.605. Round 0's
# repairs then read that extraction too.
proc clock_chain_ahead {net} {
  set chain {}
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match clk_*pad* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $chain $net]
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock balance: no arrival at $name"
  }
  return $arrival
}

proc pin_label {anchor} {
  if {[string match *dbITerm* $anchor]} {
    return [sink_name $anchor]
  }
  return [$anchor getName]
}

# The delay cells are dont-touch, and a cell moved behind another's output keeps
# that mark.
proc move_held_loads {iterms net} {
  foreach iterm $iterms {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    move_loads [list $iterm] $net
    $load setDoNotTouch $held
  }
}

proc rebalance_clk_gates {eco_clk_earliest eco_clk_latest} {
  global block clock_gate_pattern pad_cells eco_clk_step eco_swap_cells \
    eco_divided_latest eco_divided_earliest
  set dbu [$block getDbUnitsPerMicron]
  foreach {scene end} {func_slow max shift_slow max func_fast min shift_fast min} {
    read_spef -corner $scene $::results/quiet_check_$end.spef
  }
  set_mode func
  report_clock_windows
  # Delay of each delay-cell kind on the routes
  set measured {}
  foreach inst [block_insts {string match clk_*pad* [$inst getName]}] {
    set name [$inst getName]
    dict lappend measured [[$inst getMaster] getName] \
      [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
  }
  set delays {}
  foreach pad $pad_cells {
    lassign $pad master nominal
    if {[dict exists $measured $master]} {
      set values [lsort -real [dict get $measured $master]]
      dict set delays $master [lindex $values [expr {[llength $values] / 2}]]
    } else {
      dict set delays $master [expr {0.8 * $nominal}]
    }
  }
  # Groups: each clk gate, with the delay cells ahead of it, and each leaf buffer of
  # the ungated clk registers
  set groups {}
  foreach inst [block_insts {string match $::clock_gate_pattern [[$inst getMaster] getName]}] {
    set pin [$inst findITerm CLK]
    lassign [clock_chain_ahead [$pin getNet]] chain tap
    if {![string match *clk_gate_tap* [$tap getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set tree {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        regexp {^(clk_gate_tree_\d+)_(far_)?trunk} [[$iterm getInst] getName] -> tree
      }
    }
    lappend groups [list clk $pin [clock_sinks $gclk] $chain $tree]
  }
  # Each branch of a gate's own tree, with the delay cells ahead of it. A far branch's
  # line reached its registers 0.3 to 0.5 ns after the near branches on the routes,
  # where the placement estimate that the tree stage balanced on had them together.
  # A branch is judged after its gate's step above. A buffer split by
  # split_slow_gate_nets below and its twin are branches too: each half of the loads
  # comes earlier than the whole did, by a different amount.
  foreach inst [block_insts {expr {[regexp {^clk_gate_tree_\d+_(branch\d+|\w+_twin)$} [$inst getName]] || \
    ([string match clk_gate_tree_* [$inst getName]] \
    && [[ord::get_db_block] findInst [$inst getName]_twin] ne "NULL")}}] {
    regexp {^(clk_gate_tree_\d+)_} [$inst getName] -> tree
    set pin [$inst findITerm A]
    lassign [clock_chain_ahead [$pin getNet]] chain
    lappend groups [list clk $pin [clock_sinks [output_net_of $inst]] $chain $tree branch]
  }
  set register_root [$block findInst clk_register_root]
  set nets [list [output_net_of $register_root]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock]} {
          lappend registers $iterm
        } elseif {[output_net_of $inst] ne "NULL"} {
          lappend next [output_net_of $inst]
        }
      }
      if {[llength $registers]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        set input [lindex [lmap iterm [$driver getITerms] {
          if {![$iterm isInputSignal]} continue
          set iterm
        }] 0]
        lassign [clock_chain_ahead [$input getNet]] chain
        lappend groups [list clk $input [clock_sinks $net] $chain]
      }
    }
    set nets $next
  }
  # Each tap of clk_h and clk_q, past the delay cells behind it. On the trial layout
  # one SRAM's two clock pins hung on taps 0.69 ns apart, the later one behind a
  # delay cell that placement had put in.
  foreach inst [block_insts {regexp {^clk_[hq]_tap_\d+$} [$inst getName]}] {
    set clock [expr {[string match clk_h_* [$inst getName]] ? "clk_h" : "clk_q"}]
    set net [output_net_of $inst]
    while {1} {
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $loads] != 1 || ![string match clk_*pad* [[[lindex $loads 0] getInst] getName]]} break
      set net [output_net_of [[lindex $loads 0] getInst]]
    }
    lassign [clock_chain_ahead $net] chain
    lappend groups [list $clock $net [clock_sinks $net] $chain]
  }
  set removed 0
  set swapped 0
  set added 0
  set lifted 0
  set reroute {}
  set index 0
  set aims [dict create clk [list $eco_clk_earliest $eco_clk_latest] \
    clk_h [list $eco_divided_earliest $eco_divided_latest] clk_q [list $eco_divided_earliest $eco_divided_latest]]
  # Every arrival is read before the first edit: the timer reads an edited net
  # without its parasitics.
  set snapshot [lmap group $groups {
    lmap iterm [lindex $group 2] {pin_arrival [sink_name $iterm]}
  }]
  set pad_delay {}
  foreach inst [block_insts {string match clk_*pad* [$inst getName]}] {
    set name [$inst getName]
    dict set pad_delay $name [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
  }
  set lifts {}
  foreach group $groups {
    lassign $group clock pin sinks chain tree kind
    if {$kind eq "branch" || $tree eq {} || [$block findInst ${tree}_branch0] eq "NULL"} continue
    # The gate's pin is judged where it will hang once the delay cells ahead are cut.
    lassign [clock_chain_ahead [$pin getNet]] chain top_net
    set top [expr {[llength $chain] ? "[[lindex $chain end] getName]/A" : [sink_name $pin]}]
    lassign [lift_point $top_net] lift_net anchor
    if {$lift_net ne {}} {
      dict set lifts [sink_name $pin] [list $lift_net [expr {[pin_arrival $top] - [pin_arrival $anchor]}]]
    }
  }
  set shifts {}
  foreach group $groups measured $snapshot {
    lassign $group clock pin sinks chain tree kind
    lassign [dict get $aims $clock] earliest latest
    if {![llength $sinks]} continue
    set shift 0.0
    if {$kind eq "branch" && [dict exists $shifts $tree]} {
      set shift [dict get $shifts $tree]
    }
    set arrivals [lmap arrival $measured {expr {$arrival - $shift}}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set label [pin_label $pin]
    set branched [expr {$kind ne "branch" && $tree ne {} && [$block findInst ${tree}_branch0] ne "NULL"}]
    if {$high > $latest && ([llength $chain] || $branched)} {
      # Each step takes the cut, a removal or a smaller delay cell, that leaves least
      # over the aim and then passes it least. A step may pass the aim by
      # eco_clk_step, or by more while the gate's earliest register stays at
      # eco_clk_earliest or later.
      set excess [expr {$high - $latest}]
      set pads [lmap inst $chain {
        list $inst [dict get $pad_delay [$inst getName]]
      }]
      set floor [expr {$low - $earliest}]
      while {$excess > $eco_clk_step} {
        set best {}
        set best_saving 0.0
        set best_miss [expr {$excess * 10.0}]
        foreach pad $pads {
          lassign $pad inst delay
          set options [list [list remove $delay]]
          foreach cell $pad_cells {
            set master [lindex $cell 0]
            if {$master ni $eco_swap_cells} continue
            if {[dict get $delays $master] < $delay - 0.05} {
              lappend options [list $master [expr {$delay - [dict get $delays $master]}]]
            }
          }
          foreach option $options {
            lassign $option action saving
            # What stays over the aim counts first, then how far the step passes it.
            set miss [expr {max(0.0, $excess - $saving) * 10.0 + max(0.0, $saving - $excess)}]
            if {($saving <= $excess + $eco_clk_step || $saving <= $floor) && $miss < $best_miss} {
              set best [list $inst $action $delay]
              set best_saving $saving
              set best_miss $miss
            }
          }
        }
        if {$best eq {}} break
        lassign $best inst action delay
        set index_of [lsearch -exact -index 0 $pads $inst]
        if {$action eq "remove"} {
          $inst setDoNotTouch 0
          set in_net [[$inst findITerm A] getNet]
          set out_net [output_net_of $inst]
          move_held_loads [lmap iterm [$out_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
          }] $in_net
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $out_net
          lappend reroute [$in_net getName]
          set pads [lreplace $pads $index_of $index_of]
          incr removed
        } else {
          $inst setDoNotTouch 0
          $inst swapMaster [[ord::get_db] findMaster $action]
          $inst setDoNotTouch 1
          lset pads $index_of [list $inst [dict get $delays $action]]
          incr swapped
        }
        set excess [expr {$excess - $best_saving}]
        set floor [expr {$floor - $best_saving}]
        if {$tree ne {} && $kind ne "branch"} {
          if {![dict exists $shifts $tree]} {
            dict set shifts $tree 0.0
          }
          dict set shifts $tree [expr {[dict get $shifts $tree] + $best_saving}]
        }
      }
      # LIFT
      # A branched gate still over once every delay cell ahead of it is cut moves its
      # clock pin two inverters up the builder's tree above it. The gates of lane 1's beat
      # buffer hang 34 to a leaf inverter there, whose net ran 0.9 mm and arrived 0.4 ns
      # after the tap's.
      if {$excess > $eco_clk_step && $branched && [dict exists $lifts [sink_name $pin]]} {
        lassign [dict get $lifts [sink_name $pin]] lift_net saving
        if {![llength $pads]} {
          if {$saving > 2 * $eco_clk_step} {
            lappend reroute [[$pin getNet] getName] [$lift_net getName]
            move_held_loads [list $pin] $lift_net
            set excess [expr {$excess - $saving}]
            if {![dict exists $shifts $tree]} {
              dict set shifts $tree 0.0
            }
            dict set shifts $tree [expr {[dict get $shifts $tree] + $saving}]
            incr lifted
            puts [format "clock balance: %s lifted to %s, %.3f ns earlier" $label [$lift_net getName] $saving]
          }
        }
      }
      puts [format "clock balance: %s %.3f to %.3f ns, %.3f ns over after the cuts" \
        $label $low $high $excess]
    } elseif {$low < $earliest} {
      set room [expr {min($earliest - $low, $latest - $high)}]
      set cell {}
      foreach pad $pad_cells {
        set master [lindex $pad 0]
        if {[dict get $delays $master] <= $room + $eco_clk_step} {
          set cell $master
          break
        }
      }
      if {$cell eq {}} {
        puts [format "clock balance: %s %.3f to %.3f ns, no delay cell fits %.3f ns" \
          $label $low $high $room]
        continue
      }
      if {[string match *dbITerm* $pin]} {
        set moved [list $pin]
        set in_net [$pin getNet]
      } else {
        set moved [lmap iterm [$pin getITerms] {
          if {![$iterm isInputSignal]} continue
          set iterm
        }]
        set in_net $pin
      }
      lassign [[[lindex $moved 0] getInst] getLocation] x y
      # A later pass finds the names of the earlier passes' delay cells taken.
      while {[$block findInst clk_eco_pad_$index] ne "NULL"} {
        incr index
      }
      set pad_net [add_clock_cell $cell clk_eco_pad_$index $in_net \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      move_held_loads $moved $pad_net
      set_dont_touch [get_cells clk_eco_pad_$index]
      if {$tree ne {} && $kind ne "branch"} {
        dict set shifts $tree [expr {-[dict get $delays $cell]}]
      }
      incr index
      incr added
      puts [format "clock balance: %s %.3f to %.3f ns, %s ahead (%.3f ns)" \
        $label $low $high $cell [dict get $delays $cell]]
    }
  }
  puts "clock balance: [llength $groups] groups, $removed delay cells removed, $swapped made smaller,\
    $added added, $lifted gates lifted"
  set ::balance_edits [expr {$removed + $swapped + $added + $lifted}]
  # A net kept for rerouting may have gone with a later removal in the same chain.
  set nets {}
  foreach name [lsort -unique $reroute] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The net two inverters above a clock net, of the same polarity, and the pin of the
# upper inverter's input where it is read; none where a cell on the way is no inverter.
proc lift_point {net} {
  set anchor {}
  foreach step {1 2} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match *inv_* [[$driver getMaster] getName]]} {
      return {}
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
    set anchor [sink_name $input]
  }
  # The lift stays within the gate's own tap: its net or a net of the builder's tree
  # below it. Lifted onto the gate star's clk_gate_tap_fan1_1_out, the parser's output
  # gate came 0.70 ns earlier, and the load that it added there made every gate of
  # lane 0's beat buffer 0.1 ns later (trial of the last clock passes on full24).
  if {![regexp {^(clknet_\w+_)?clk_gate_tap_\d+_out$} [$net getName]]} {
    return {}
  }
  return [list $net $anchor]
}

# PLACEMENT AND ROUTING OF A ROUND
# Called after global_route -start_incremental and the round's edits; masters holds
# each cell's master from before them, and extra_nets the nets that lost loads.
proc legalize_and_route {masters extra_nets label} {
  global block padded_cells place_padding quiet_lifted widened quiet_layers reports \
    top_signal_layer antenna_eco_rounds antenna_margin
  # Standing cells are locked while the new and resized ones are legalized, so that
  # only those move.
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
  puts "eco: $label, [llength $changed] cells new or resized"

  # The wires of every net at a new or resized cell are taken up and routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  # Nets that lost a delay cell or loads in the clock balance
  foreach net $extra_nets {
    dict set nets [$net getName] $net
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  protect_quiet_nets
  # A lifted net keeps its rule on met3 and met4, where protect_quiet_nets would
  # lower it again by its span.
  foreach name $quiet_lifted {
    assign_ndr -ndr [expr {$name in $widened ? "quiet_widest_spacing" : "quiet_wide_spacing"}] -net $name
    set_net_routing -layers $quiet_layers [get_nets $name]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1

  # Rerouted long nets can break the antenna rules again.
  for {set antenna_round 0} {$antenna_round < $antenna_eco_rounds} {incr antenna_round} {
    set faults [check_antennas -report_file $reports/antenna_eco.rpt]
    if {![string is integer -strict $faults] || $faults == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
      -output_drc $reports/eco_drc.rpt -verbose 1
  }
}

# ROUNDS
# A round repairs on the extracted routes, legalizes the new and resized cells with
# the rest locked, routes their nets again and repairs antennas. The first round also
# takes hand edits (flow/eco_edits.tcl, if any). Another round follows while the new
# routes leave slew or capacitance misses or negative slack.
# Once a round leaves none, its quiet nets are measured again on sign-off's
# extraction, since the rounds' buffers bring new scan_en nets and reroute others. A
# net over quiet_round_ceiling is widened in the next round, whose repairs then see
# its new route. Widened in a pass of its own after the rounds, eight such nets broke
# the slew limit in sign-off (full9).
set over {}
set balance_nets {}
for {set round 0} {!$resume && $round < $eco_rounds} {incr round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  widen_quiet_nets $over 1

  # The antenna repair below adds diode load after this repair, which the margin covers.
  if {$round == 0} {
    set edits [file join [file dirname [info script]] eco_edits.tcl]
    if {[file exists $edits]} {
      source $edits
    }
    set balance_nets [rebalance_clk_gates $eco_clk_earliest $eco_clk_latest]
    split_long_quiet_lines
    lift_detoured_quiet_nets
    repair_design -slew_margin $slew_margin
    repair_timing_holding_test_trees -setup -setup_margin $eco_setup_margin
    repair_timing_holding_test_trees -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

    # Hold repair can leave a few ends short. Each gets a delay cell of its own.
    set left 0
    foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0.0] {
      set pin [get_property $path endpoint]
      if {[catch {insert_buffer -load_pins [list $pin] -buffer_cell $eco_delay_cell \
        -buffer_name eco_hold -net_name eco_hold_net}]} continue
      incr left
    }
    puts "eco: $left hold ends mended with a delay cell each"
    repair_test_nets $test_slew_margin
  } else {
    # A later round's buffers and routes can move a path that met, so setup and hold
    # are repaired again after them.
    if {$round == 1} {
      skew_failing_registers
    }
    repair_design -slew_margin $slew_margin
    repair_timing_holding_test_trees -setup -setup_margin $eco_setup_margin
    repair_timing_holding_test_trees -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  }

  legalize_and_route $masters $balance_nets "round $round"
  set balance_nets {}

  read_corner_parasitics 5_eco_round
  set misses 0
  foreach mode {func shift} {
    set_mode $mode
    incr misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  set_mode func
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: round %d leaves %d slew and capacitance misses over both modes, setup %.3f, hold %.3f ns" \
    $round $misses $setup $hold]
  set over {}
  if {$misses == 0 && $setup >= 0 && $hold >= 0} {
    set over [quiet_nets_over after $round $quiet_round_ceiling]
    if {![llength $over]} break
  }
}

# The rounds' result is kept, with the nets that they lifted and widened, so that the
# clock passes below can be run again alone.
set state_file $results/5_eco_rounds_state.tcl
if {!$resume} {
  save_stage 5_eco_rounds
  set state [open $state_file w]
  puts $state [list set quiet_lifted $quiet_lifted]
  puts $state [list set widened $widened]
  close $state
} elseif {[file exists $state_file]} {
  source $state_file
}

# LAST CLOCK PASSES
# The clock balance ahead of the rounds aims at eco_clk_earliest to eco_clk_latest,
# and the rounds then move the registers by up to 0.3 ns: in full23 its own arithmetic
# left clk at 4.06 to 4.40 ns and the final report read 4.04 to 4.73, with the far
# branches of lane 1's beat-buffer trees latest, behind delay cells that the balance
# could no longer cut within its aims. Here the routes that the rounds left are
# extracted as sign-off extracts them, and the balance runs again, pass by pass, each
# on the routes of the pass before, until a pass finds nothing to do or
# eco_final_passes have run. The first pass splits a gate tree's buffer whose output slew
# is over eco_split_slew: in full21 to full23 the trunk of clk_gate_tree_0 drove 14
# leaves over 1.96 mm of wire and 0.5 pF, and read 0.77 ns at ss.
proc extract_routes {tag} {
  global results reports extract_script
  write_def $results/quiet_check.def
  set ::env(RC_DEF) $results/quiet_check.def
  set ::env(RC_SPEF_PREFIX) $results/quiet_check
  if {[catch {exec $::env(OPENROAD_EXE) -threads $::env(THREADS) -no_init -exit $extract_script \
    >& $reports/clock_extract_$tag.log} message]} {
    error "sign-off extraction for the clock passes failed: $message"
  }
  foreach {scene end} {func_slow max shift_slow max func_fast min shift_fast min} {
    read_spef -corner $scene $results/quiet_check_$end.spef
  }
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A gate tree's buffer over eco_split_slew gets a twin of its own kind beside it, on
# the same input, which takes the farther of two groups of its loads (two-means on
# their places, from the two loads furthest apart). Returns the nets that lost loads.
proc split_slow_gate_nets {} {
  global block eco_split_slew
  set dbu [$block getDbUnitsPerMicron]
  set_mode func
  set nets {}
  foreach inst [block_insts {regexp {^clk_gate_tree_\d+_(trunk|far_trunk\d+|repeater\d+|branch\d+)$} [$inst getName]}] {
    set name [$inst getName]
    set pin [get_pins $name/X]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $eco_split_slew} continue
    set out [output_net_of $inst]
    set loads [lmap iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] < 4} {
      puts [format "clock split: %s reads %.3f ns, %d loads, left" $name $slew [llength $loads]]
      continue
    }
    set points [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set centres [list [lindex $points [lindex $order 0]] [lindex $points [lindex $order end]]]
    for {set step 0} {$step < 8} {incr step} {
      set sides [lmap point $points {
        lassign $point x y
        set distances [lmap centre $centres {
          expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
        }]
        expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}
      }]
      set centres [lmap side {0 1} {
        set members {}
        foreach point $points s $sides {
          if {$s == $side} {
            lappend members $point
          }
        }
        list [expr {[tcl::mathop::+ 0.0 {*}[lmap p $members {lindex $p 0}]] / max(1, [llength $members])}] \
          [expr {[tcl::mathop::+ 0.0 {*}[lmap p $members {lindex $p 1}]] / max(1, [llength $members])}]
      }]
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set far [lindex [lsort -real -indices [lmap centre $centres {
      expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
    }]] end]
    set moved {}
    foreach iterm $loads side $sides {
      if {$side == $far} {
        lappend moved $iterm
      }
    }
    if {![llength $moved] || [llength $moved] == [llength $loads]} continue
    set twin_net [add_clock_cell [[$inst getMaster] getName] ${name}_twin [[$inst findITerm A] getNet] $x $y]
    set twin [$block findInst ${name}_twin]
    $twin setDoNotTouch [$inst isDoNotTouch]
    move_held_loads $moved $twin_net
    lappend nets $out
    puts [format "clock split: %s reads %.3f ns, %d of its %d loads to %s" $name $slew \
      [llength $moved] [llength $loads] ${name}_twin]
  }
  return $nets
}

set eco_divided_latest $eco_final_divided_latest
for {set pass 0} {$resume_from ne "last" && $pass < $eco_final_passes} {incr pass} {
  extract_routes pass$pass
  set masters [cell_masters]
  remove_fillers
  global_route -start_incremental
  set nets {}
  if {$pass == 0} {
    set nets [split_slow_gate_nets]
  }
  if {![llength $nets]} {
    set nets [rebalance_clk_gates $eco_final_clk_earliest $eco_final_clk_latest]
    if {$::balance_edits == 0 && ![llength $nets]} {
      global_route -end_incremental
      puts "eco: clock pass $pass finds nothing to do"
      break
    }
  }
  legalize_and_route $masters $nets "clock pass $pass"
}

# A signal net whose route runs more than eco_detour times the straight tree between
# its pins, and longer than eco_detour_min, is routed again on met3 and met4 in the
# next round. In the trial of this stage on full23's rounds, a repair buffer's input
# net ran 1,861 um for 145 um beside lane 1's clock gates and read 1.24 ns of slew at
# ss, which no resizing mends.
proc lift_detoured_nets {} {
  global block eco_detour eco_detour_min quiet_layers
  set dbu [$block getDbUnitsPerMicron]
  set lifted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    # Clock nets and the quiet nets with a rule of their own keep their layers.
    if {[string match clk* [$net getName]] || [$net getNonDefaultRule] ne "NULL"} continue
    set length [expr {double([[$net getWire] getLength]) / $dbu}]
    if {$length <= $eco_detour_min} continue
    set points {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {[llength $points] < 2} continue
    set shortest [spanning_length $points]
    if {$length <= $eco_detour * $shortest} continue
    set_net_routing -layers $quiet_layers [get_nets [$net getName]]
    odb::dbWire_destroy [$net getWire]
    incr lifted
    puts [format "eco: %s routed %.0f um for %.0f um of straight tree, routed again on %s" \
      [$net getName] $length $shortest $quiet_layers]
  }
  puts "eco: $lifted detoured nets routed again"
}

# LAST ROUNDS
# The passes move clock pins by tenths of a nanosecond, so setup, hold, slew and
# capacitance are read again on sign-off's extraction, and repaired where they miss,
# for up to eco_last_rounds rounds. The repairs leave the clock nets alone.
proc run_last_rounds {tag} {
  global eco_last_rounds eco_setup_margin slew_margin eco_hold_margin hold_repair_options
  for {set round 0} {$round <= $eco_last_rounds} {incr round} {
    extract_routes $tag$round
    set misses 0
    foreach mode {func shift} {
      set_mode $mode
      incr misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    }
    set_mode func
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: %s round %d starts with %d slew and capacitance misses over both modes, setup %.3f, hold %.3f ns" \
      $tag $round $misses $setup $hold]
    report_clock_windows
    if {($misses == 0 && $setup >= $eco_setup_margin && $hold >= 0) || $round == $eco_last_rounds} break
    set masters [cell_masters]
    remove_fillers
    global_route -start_incremental
    lift_detoured_nets
    # A register that misses setup by a few hundredths after the passes, with room on
    # the paths out of it, moves behind a skew buffer (full24: -0.024 ns on a lane 1
    # byte-shifter register, which the setup repair could not mend).
    if {$setup < 0} {
      skew_failing_registers
    }
    repair_design -slew_margin $slew_margin
    repair_timing_holding_test_trees -setup -setup_margin $eco_setup_margin
    repair_timing_holding_test_trees -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
    legalize_and_route $masters {} "$tag round $round"
  }
}
if {$resume_from ne "last"} {
  run_last_rounds last
}

# METAL HOLES
# The router does not check the metals' minimum enclosed area (rules m1.7 to m4.7). A
# loop of one net's wires and via pads can close a hole under it, as a scan_en net with
# a spacing rule did on met3 in full14 (0.10 um2 against 0.2). Each such hole is found
# on the whole merged layout by scripts/metal_holes.py and filled with a patch of the
# net whose wire borders it. The metal round it is that net's own, so the patch meets
# every spacing. A second search must then find none.
set holes_script [file join [file dirname [info script]] .. scripts metal_holes.py]
proc find_metal_holes {name} {
  global results reports holes_script tech_lef cell_lef macro_lefs platform
  write_def $results/$name.def
  set ::env(QT_QPA_PLATFORM) offscreen
  if {[catch {exec $::env(KLAYOUT_EXE) -zz -r $holes_script -rd def_path=$results/$name.def \
    -rd tech_lef=$tech_lef -rd lefs=[join [concat $cell_lef $macro_lefs]] \
    -rd layers=$platform/sky130hd.lyt -rd out=$reports/$name.tsv \
    >& $reports/$name.log} message]} {
    error "metal holes: the search on $name.def failed: $message"
  }
  set listing [open $reports/$name.tsv]
  set rows [lrange [split [string trim [read $listing]] "\n"] 1 end]
  close $listing
  file delete $results/$name.def
  return $rows
}

proc fill_metal_holes {rows} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  foreach row $rows {
    lassign [split $row "\t"] layer_name x1 y1 x2 y2 area
    foreach corner {x1 y1 x2 y2} {
      set $corner [expr {round([set $corner] * $dbu)}]
    }
    set layer [$tech findLayer $layer_name]
    set owner ""
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net isSpecial]} continue
      set box [$wire getBBox]
      if {[$box xMin] > $x1 || [$box yMin] > $y1 || [$box xMax] < $x2 || [$box yMax] < $y2} continue
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
        if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
          set owner $net
          break
        }
      }
      if {$owner ne ""} break
    }
    if {$owner eq ""} {
      error "metal holes: no net's $layer_name wire borders the hole at ($x1 $y1) ($x2 $y2)"
    }
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$owner getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$x1 - $cx}] [expr {$y1 - $cy}] [expr {$x2 - $cx}] [expr {$y2 - $cy}]
    $encoder end
    puts "metal holes: $layer_name hole of $area um2 at ($x1 $y1) ($x2 $y2) filled on [$owner getName]"
  }
}

# FINISH
# Fill, metal holes, the saved layout and its final reports on sign-off's extraction.
# Where the final report still misses (slew, capacitance, setup or hold), the last
# rounds run again on the finished layout, up to eco_finish_tries times: in full24 the
# second last round's repairs left a repair buffer at 1.02 ns of slew and -0.20 ns of
# setup, with no round after it.
proc finish_layout {} {
  global block padded_cells fill_cells results reports extract_script
  # FILL
  # Fill cells may abut the padded cells, so the padding is taken off before the fill
  # and the final placement check. A finished layout that runs again has its fill.
  remove_fillers
  set_placement_padding -masters $padded_cells -left 0 -right 0
  filler_placement $fill_cells
  global_connect
  check_placement

  set holes [find_metal_holes metal_holes]
  puts "metal holes: [llength $holes] under the minimum area"
  if {[llength $holes]} {
    fill_metal_holes $holes
    set left [find_metal_holes metal_holes_filled]
    if {[llength $left]} {
      error "metal holes: [llength $left] left after the fill: $left"
    }
  }

  # The database and DEF are written ahead of the extraction, which drops the router's
  # patches.
  save_stage 5_eco

  # REPORTS
  # The final SPEFs come from sign-off's extraction, which the own timing checks read,
  # one corner a session. On full8's layout this session's extraction put clk's latest
  # arrival 0.13 ns before sign-off's.
  set ::env(RC_DEF) $results/5_eco.def
  set ::env(RC_SPEF_PREFIX) $results/5_eco
  if {[catch {exec $::env(OPENROAD_EXE) -threads $::env(THREADS) -no_init -exit $extract_script \
    >& $reports/final_extract.log} message]} {
    error "sign-off extraction of the final routes failed: $message"
  }
  foreach end {max min} {
    write_spef_rules $results/5_eco_$end.spef \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$end.calibre
  }
  foreach {scene end} {func_slow max shift_slow max func_fast min shift_fast min} {
    read_spef -corner $scene $results/5_eco_$end.spef
  }
  report_reset_trees
  report_tns
  report_wns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  set misses 0
  foreach mode {func shift} {
    set_mode $mode
    incr misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  set_mode func
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: the finished layout has %d slew and capacitance misses over both modes, setup %.3f, hold %.3f ns" \
    $misses $setup $hold]
  return [expr {$misses == 0 && $setup >= 0 && $hold >= 0}]
}

set clean [expr {$resume_from eq "last" ? 0 : [finish_layout]}]
for {set try 1} {!$clean && $try <= $eco_finish_tries} {incr try} {
  run_last_rounds again$try
  set clean [finish_layout]
}
