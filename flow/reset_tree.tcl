source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_keepouts [clock_keepout_boxes]

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc location_of {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc is_inverter {inst} {
  return [regexp {__(clk)?inv_\d+$} [[$inst getMaster] getName]]
}

# The loads of a net behind any buffers and inverters, with the number of inversions
# before each, and the cells passed on the way
proc loads_through_buffers {net} {
  set loads {}
  set passed {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set next {}
    foreach {net inverted} $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend passed $inst
          lappend next [output_net_of $inst] $inverted
        } elseif {[is_inverter $inst]} {
          lappend passed $inst
          lappend next [output_net_of $inst] [expr {!$inverted}]
        } else {
          lappend loads $iterm $inverted
        }
      }
    }
    set nets $next
  }
  return [list $loads $passed]
}

proc driver_through_buffers {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc points_mean {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [free_spot $x $y]
}

# Parts of a set of points: the largest part is cut across its longer side until
# there are count parts. The cut falls in the widest gap between the middle half of
# the points, where that gap reaches reset_split_gap, and at the median otherwise.
# Cut at the median, a part could hold two clusters on either side of the SRAMs, and
# its buffer then sat between them: clk's worst reset pin, 2.0 mm from the root, was
# reached over 3.5 mm of wire and ten buffers.
proc cut_points {points count} {
  global reset_split_gap
  set parts [list $points]
  while {[llength $parts] < $count} {
    set parts [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
    set largest [lindex $parts 0]
    if {[llength $largest] < 2} break
    set xs [lmap point $largest {lindex $point 0}]
    set ys [lmap point $largest {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $largest]
    set size [llength $sorted]
    set half [expr {$size / 2}]
    set widest 0.0
    for {set index [expr {max(1, $size / 4)}]} {$index <= 3 * $size / 4 && $index < $size} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    if {$widest >= $reset_split_gap} {
      set half $cut
    }
    set parts [concat [lrange $parts 1 end] [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]]
  }
  return $parts
}

# A buffer that drives the points' pins, or the buffers of its parts, at their mean.
# Returns its place and input pin.
proc build_reset_node {domain points net {fanout {}}} {
  global reset_leaf_fanout reset_leaf_span reset_leaf_buffer reset_branch_buffer reset_branch_fanout \
    reset_branch_reach built
  if {$fanout eq {}} {
    set fanout $reset_branch_fanout
  }
  set block [ord::get_db_block]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set compact [expr {$width + $height <= $reset_leaf_span}]
  if {[llength $points] <= $reset_branch_fanout || ([llength $points] <= $reset_leaf_fanout && $compact)} {
    set master [expr {$compact ? $reset_leaf_buffer : $reset_branch_buffer}]
    set loads [lmap point $points {lindex $point 2}]
  } else {
    set master $reset_branch_buffer
    set loads {}
    lassign [points_mean $points] x y
    foreach part [cut_points $points $fanout] {
      # A lone pin far from the branch gets a leaf buffer of its own: hung on the
      # branch directly, one 1.2 mm away read 0.78 ns of slew at sign-off.
      lassign [lindex $part 0] pin_x pin_y
      if {[llength $part] == 1 && abs($pin_x - $x) + abs($pin_y - $y) <= $reset_branch_reach / 2.0} {
        lappend loads [lindex $part 0 2]
        continue
      }
      lassign [build_reset_node $domain $part $net] child_x child_y input

      # A repeater halfway along a long branch
      if {abs($child_x - $x) + abs($child_y - $y) > $reset_branch_reach} {
        set name reset_${domain}_[llength $built]
        lassign [free_spot [expr {($x + $child_x) / 2}] [expr {($y + $child_y) / 2}]] middle_x middle_y
        set out [add_clock_cell $reset_branch_buffer $name $net $middle_x $middle_y]
        $out setSigType RESET
        set repeater [$block findInst $name]
        lappend built $repeater
        move_loads [list $input] $out
        set input [lindex [lmap iterm [$repeater getITerms] {
          if {![$iterm isInputSignal]} continue
          set iterm
        }] 0]
      }
      lappend loads $input
    }
  }
  lassign [points_mean $points] x y
  set name reset_${domain}_[llength $built]
  set out [add_clock_cell $master $name $net $x $y]
  $out setSigType RESET
  set inst [$block findInst $name]
  lappend built $inst
  move_loads $loads $out
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $x $y $input]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# RESET SOURCES
# Each domain's reset leaves its synchronizer through a bypass mux (rst_reg, or por_n
# in test mode). The mux that clears the synchronizer's own chains is found from the
# reset pin of its first flop.
set domains {}
foreach flop [block_insts {string match u_clock_reset/u_reset_?.rst_reg* [$inst getName]}] {
  regexp {u_reset_(.)\.} [$flop getName] -> domain
  lassign [loads_through_buffers [pin_net $flop Q]] loads
  set bypass {}
  foreach {iterm inverted} $loads {
    if {[string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
      set bypass [$iterm getInst]
    }
  }
  if {$bypass eq ""} {
    error "reset tree: no bypass mux behind [$flop getName]"
  }
  set first [$block findInst "u_clock_reset/u_reset_$domain.local_meta\$_DFF_PN1_"]
  if {$first eq "NULL"} {
    set first [lindex [block_insts "string match u_clock_reset/u_reset_$domain.local_meta* \[\$inst getName\]"] 0]
  }
  set chain_mux [driver_through_buffers [pin_net $first SET_B]]
  dict set domains $domain [list $flop $bypass $chain_mux]
}
if {[dict size $domains] != 3} {
  error "reset tree: found [dict size $domains] domain resets, not 3"
}

foreach {domain cells} $domains {
  lassign $cells flop bypass chain_mux
  set root [output_net_of $bypass]

  # FLAT NET
  # The buffers and inverters that synthesis and placement put on the reset are taken
  # out, so that every reset pin hangs on the mux output again. Logic that read the
  # reset through an odd number of inverters gets one inverter of its own.
  lassign [loads_through_buffers $root] loads buffers
  set sinks {}
  set inverted_loads {}
  foreach {iterm inverted} $loads {
    if {$inverted} {
      lappend inverted_loads $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach inst $buffers {
    set out [output_net_of $inst]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  if {[llength $inverted_loads]} {
    foreach iterm $inverted_loads {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        error "reset tree $domain: [sink_name $iterm] takes the reset inverted"
      }
    }
    lassign [lrange [location_of [lindex $inverted_loads 0]] 0 1] x y
    set inverted_net [add_clock_cell $reset_inverter reset_inverted_$domain $root $x $y]
    $inverted_net setSigType SIGNAL
    move_loads $inverted_loads $inverted_net
  }

  # SYNCHRONIZER AT THE LOAD CENTRE
  # The synchronizer's flops, both muxes and the logic between them move to the
  # mean of the reset pins, so that every branch of the tree starts from the middle.
  # Logic that reads the reset stays on the mux output, where timing repair buffers it
  # by slack.
  set points {}
  set logic_loads 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend points [concat [location_of $iterm] $iterm]
    } else {
      incr logic_loads
    }
  }
  set count [llength $points]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  lassign [free_spot $centre_x $centre_y] centre_x centre_y
  set group [concat [block_insts "string match u_clock_reset/u_reset_$domain.* \[\$inst getName\]"] \
    [list $bypass $chain_mux]]
  set names [lmap inst $group {$inst getName}]
  set logic [block_insts {string match u_clock_reset/_* [$inst getName]}]
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $logic {
      if {[$inst getName] in $names} continue
      set out [output_net_of $inst]
      if {$out eq "NULL"} continue
      set inside 1
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $names} {
          set inside 0
        }
      }
      if {$inside} {
        lappend group $inst
        lappend names [$inst getName]
        set grown 1
      }
    }
  }
  foreach inst $group {
    $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $inst setPlacementStatus PLACED
  }

  # TREE
  # The reset pins are cut into reset_branch_fanout parts across their longer sides,
  # again and again, until a part holds at most reset_leaf_fanout pins within
  # reset_leaf_span, or no more pins than a branch. Each part and each larger set on the way gets a buffer at its
  # mean, so every wire runs to the middle of a part.
  set built {}
  build_reset_node $domain $points $root $reset_top_fanout
  # Kept as built, since timing repair would take the tree apart again.
  foreach inst $built {
    $inst setDoNotTouch 1
    [output_net_of $inst] setDoNotTouch 1
  }
  puts "reset tree $domain: [llength $points] reset pins, $logic_loads other loads,\
    [llength $inverted_loads] inverted loads, [llength $built] buffers, root [$root getName] at\
    ([format %.1f $centre_x], [format %.1f $centre_y]) um, [llength $buffers] old buffers removed"
}

# LEGALIZE
set_placement_padding -masters $padded_cells -left $place_padding -right $place_padding
detailed_placement
check_placement

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 2_2_reset_tree
