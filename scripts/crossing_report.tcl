# INPUTS
set layout $::env(CHECK_LAYOUT)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set report_file $::env(CHECK_REPORT)
set table_file $::env(CHECK_TABLE)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
foreach file $settings {
  source $file
}
set limit [expr {[info exists clock_crossing_max] ? $clock_crossing_max : $clock_skew_max}]

proc refuse {reason} {
  puts "crossing report: FAIL, $reason"
  exit 1
}

# CORNER
# Each corner takes the kit's RC rules for its own end of the spread, as sign-off does.
set rc_ends {ss_100C_1v60 max ff_n40C_1v95 min}
if {![dict exists $rc_ends $corner]} {
  refuse "CHECK_CORNER is '$corner', not one of [dict keys $rc_ends]"
}
set rc_end [dict get $rc_ends $corner]
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_end.calibre

# SPEF OF THE CORNER
# A SPEF does not record its RC rules, so the flow writes them beside it (SPEF.rules),
# with the SPEF's sha256. A SPEF of the other corner, or one written again since, is
# refused here before the long reads.
if {$spef ne ""} {
  set sidecar $spef.rules
  if {![file isfile $spef]} {
    refuse "no SPEF $spef"
  }
  if {![file isfile $sidecar]} {
    refuse "no rules file $sidecar beside the SPEF, so its RC corner is unknown"
  }
  set record {}
  set handle [open $sidecar]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+)\s+(\S+)\s*$} $line -> key value]} {
      dict set record $key $value
    }
  }
  close $handle
  foreach key {rules sha256} {
    if {![dict exists $record $key]} {
      refuse "$sidecar has no $key line"
    }
  }
  set spef_rules [dict get $record rules]
  if {[file tail $spef_rules] ne [file tail $rc_rules]} {
    refuse "$spef was extracted with [file tail $spef_rules], not the $rc_end rules ([file tail $rc_rules]) that $corner takes"
  }
  set hash [lindex [exec sha256sum $spef] 0]
  if {$hash ne [dict get $record sha256]} {
    refuse "$spef has sha256 $hash, but $sidecar records [dict get $record sha256]"
  }
}

# LIBRARIES AND LAYOUT
# One corner a session, because with several corners a generated clock's latency mixes
# them. The SRAMs have only a typical view.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
  }
  if {[file extension $layout] eq ".v"} {
    if {$spef eq ""} {
      error "a netlist has no placement to estimate from, so it needs a SPEF"
    }
    read_verilog $layout
    link_design $design
  } else {
    read_def $layout
  }
}

# The port budgets of the SDC follow the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Without a SPEF, as at the early stages, routes are extracted with the corner's rules and
# a placement is estimated with the platform's nominal RC, and the report says which.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set estimated 0
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef, extracted with $spef_rules"
} elseif {$routed} {
  # The timer sees an extraction only through a SPEF, so it is written out and read back.
  set extracted [expr {[info exists ::env(CHECK_EXTRACTED)] ? $::env(CHECK_EXTRACTED) : "[file rootname $report_file].spef"}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  file mkdir [file dirname $extracted]
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted in this session with $rc_rules, since no SPEF was given"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set estimated 1
  set parasitics "estimated from placement with the platform's nominal RC, not the $rc_end rules, since no SPEF was given"
}

# A SPEF whose names the timer can't match leaves nets without parasitics and gives only
# warnings, so the run stops here instead. Tie cells and unused SRAM outputs have no wires,
# which the 2% allows for.
if {!$estimated} {
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unexpected parasitic annotation report: $annotation"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$partial > 0 || $unannotated > 0.02 * $nets} {
    refuse "parasitics $parasitics leave $unannotated drivers bare and $partial in part, of $nets nets"
  }
}

# CLOCK ARRIVALS
# Late arrival of the active edge at a register clock pin, as in the clock report.
proc clock_arrival {pin} {
  if {[get_property $pin lib_pin_name] in {CLK_N GATE_N}} {
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

# A path starts at a register or at a port, whose name has no hierarchy. An SRAM has one clock pin for each of
# its ports, and the digit that ends the output's name (dout1) tells which one (clk1).
proc register_clock_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] > 1 && [regexp {(\d)$} [get_name $pin] -> port]} {
    foreach clock_pin $clock_pins {
      if {[string index [get_name $clock_pin] end] eq $port} {
        return $clock_pin
      }
    }
  }
  return [lindex $clock_pins 0]
}

# Every path from one clock to another. The paths allowed for each endpoint grow tenfold
# until no endpoint uses them all, so that no launching register is left out.
proc all_paths {from to} {
  for {set count 100} {$count <= 100000} {set count [expr {$count * 10}]} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count $count -unique_paths_to_endpoint]
    set per_endpoint {}
    foreach end $ends {
      dict incr per_endpoint [get_full_name [get_property $end endpoint]]
    }
    if {![dict size $per_endpoint] || [tcl::mathfunc::max {*}[dict values $per_endpoint]] < $count} {
      return $ends
    }
  }
  error "more than 100000 paths from $from to $to reach one endpoint"
}

# A scan path ends on SCD and passes only buffers and inverters after the launching
# register.
proc scan_path {end} {
  if {[get_property [get_property $end endpoint] lib_pin_name] ne "SCD"} {
    return 0
  }
  set points [get_property $end points]
  set launch_cell [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]]
  foreach point [lrange $points 1 end-1] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {[get_full_name $cell] eq $launch_cell} continue
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 0
    }
  }
  return 1
}

# REGISTER PAIRS
# A pair is kept once, whatever the number of paths between its two registers. Paths that
# start or end at a port have no register there and are counted apart. Arrivals are read only
# once every clock pair's paths are listed, because a timing query can free the path ends.
# A pair is scan when every path between its registers is a scan path, and functional
# otherwise.
set clocks {clk clk_h clk_q}
set pins {}
set functional {}
set gates {}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    set port_paths($from,$to) 0
    foreach end [all_paths $from $to] {
      set launch [register_clock_pin [get_property $end startpoint]]
      set capture [get_property $end endpoint_clock_pin]
      # An output delay taken at the mean arrival names a register's clock pin as its
      # reference, so a path to a port can show that register as its capture.
      if {$launch eq "" || $capture eq "" || [string first / [get_full_name [get_property $end endpoint]]] < 0} {
        incr port_paths($from,$to)
        continue
      }
      # A clock gate's clock pin heads the branch that it gates, so its arrival is early
      # by construction and the pair rule does not fit it. Its gating check is judged by
      # slack instead, below.
      if {[string match *dlclkp* [get_property [get_cells -of_objects $capture] ref_name]]} {
        set key [list $from $to [get_full_name $capture]]
        set slack [get_property $end slack]
        if {![dict exists $gates $key] || $slack < [dict get $gates $key]} {
          dict set gates $key $slack
        }
        continue
      }
      set key [list $from [get_full_name $launch] $to [get_full_name $capture]]
      dict set pins $key [list $launch $capture]
      if {![dict exists $functional $key] && ![scan_path $end]} {
        dict set functional $key 1
      }
    }
  }
}
set pairs {}
dict for {key ends} $pins {
  lassign $ends launch capture
  set launch_time [clock_arrival $launch]
  set capture_time [clock_arrival $capture]
  set class [expr {[dict exists $functional $key] ? "functional" : "scan"}]
  dict set pairs $key [list $launch_time $capture_time [expr {$capture_time - $launch_time}] $class]
}

# TABLE OF PAIRS
# Worst first. The difference is the capture register's arrival less the launching one's.
set rows {}
dict for {key times} $pairs {
  lappend rows [concat $key $times [expr {abs([lindex $times 2])}]]
}
set rows [lsort -real -decreasing -index 8 $rows]
file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle [join {launch_clock launch_pin capture_clock capture_pin launch_arrival_ns capture_arrival_ns difference_ns class} \t]
foreach row $rows {
  lassign $row from launch to capture launch_time capture_time difference class
  puts $handle [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $from $launch $to $capture $launch_time $capture_time \
    $difference $class]
}
close $handle

# SUMMARY
set failures 0
set lines {}
lappend lines "crossing report of $layout"
lappend lines "corner $corner (SRAMs TT), late arrival of the active edge, the pair limit bounding\
 [expr {$rc_end eq "max" ? "setup" : "hold"}] across a crossing here"
lappend lines "parasitics $parasitics"
lappend lines "every register pair in $table_file"
lappend lines ""
set format "%-6s %-6s %6s %10s %6s %7s %7s %10s %10s %8s %6s %6s  %s"
lappend lines [format $format launch capture pairs functional scan launch capture port_paths worst_func worst_scan limit over verdict]
set classes {functional scan}
foreach class $classes {
  set class_count($class) 0
  set class_over($class) 0
  set class_worst($class) ""
}
set total 0
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    set launches {}
    set captures {}
    foreach class $classes {
      set count($class) 0
      set worst($class) ""
    }
    set over 0
    foreach row $rows {
      lassign $row row_from launch row_to capture launch_time capture_time difference class
      if {$row_from ne $from || $row_to ne $to} continue
      incr count($class)
      dict set launches $launch 1
      dict set captures $capture 1
      if {$worst($class) eq "" || abs($difference) > abs($worst($class))} {
        set worst($class) $difference
        set worst_pair($from,$to,$class) "$launch to $capture"
      }
      if {$class_worst($class) eq "" || abs($difference) > abs($class_worst($class))} {
        set class_worst($class) $difference
      }
      if {abs($difference) > $limit} {
        incr over
        incr class_over($class)
      }
    }
    set pairs_here [expr {$count(functional) + $count(scan)}]
    incr total $pairs_here
    foreach class $classes {
      incr class_count($class) $count($class)
      if {$worst($class) eq ""} {
        set worst($class) -
      } else {
        set worst($class) [format %.3f $worst($class)]
      }
    }
    set verdict [expr {$over ? "FAIL" : "ok"}]
    incr failures $over
    lappend lines [format $format $from $to $pairs_here $count(functional) $count(scan) [dict size $launches] \
      [dict size $captures] $port_paths($from,$to) $worst(functional) $worst(scan) [format %.3f $limit] $over $verdict]
  }
}
lappend lines ""
foreach class $classes {
  set worst_text -
  if {$class_worst($class) ne ""} {
    set worst_text [format %.3f $class_worst($class)]
  }
  lappend lines "$class pairs: $class_count($class), worst $worst_text ns, over the limit $class_over($class)"
}
lappend lines ""
foreach from $clocks {
  foreach to $clocks {
    foreach class $classes {
      if {[info exists worst_pair($from,$to,$class)]} {
        lappend lines "$from to $to worst $class: $worst_pair($from,$to,$class)"
      }
    }
  }
}

# CLOCK GATES
# Enables from another clock, with the gating check's worst setup slack over those paths
# and its worst hold slack.
if {[dict size $gates]} {
  lappend lines ""
  lappend lines "clock gates whose enable comes from another clock, judged by the gating check's slack (ns)"
  lappend lines [format "%-6s %-6s %8s %8s  %-7s %s" launch capture setup hold verdict gate]
  dict for {key setup} $gates {
    lassign $key from to gate
    set hold_paths [find_timing_paths -to [get_pins -of_objects [get_cells -of_objects [get_pins $gate]] -filter "lib_pin_name == GATE"] \
      -path_delay min -group_path_count 1]
    set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
    set verdict ok
    if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup < 0 || $hold < 0} {
      set verdict FAIL
      incr failures
    }
    lappend lines [format "%-6s %-6s %8s %8s  %-7s %s" $from $to \
      [expr {[string is double -strict $setup] ? [format %.3f $setup] : $setup}] \
      [expr {[string is double -strict $hold] ? [format %.3f $hold] : $hold}] $verdict $gate]
  }
}

lappend lines ""
if {!$total} {
  lappend lines "crossing report: FAIL, no register pair found between the clocks"
  incr failures
} elseif {$failures} {
  lappend lines "crossing report: FAIL, pairs over [format %.3f $limit] ns or gates below 0: $failures, of $total pairs\
 ($class_count(functional) functional, $class_count(scan) scan) and [dict size $gates] gates"
} else {
  lappend lines "crossing report: PASS, $total pairs ($class_count(functional) functional, $class_count(scan) scan)\
 and [dict size $gates] clock gates"
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
