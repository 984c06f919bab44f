# INPUTS
set layout $::env(CHECK_LAYOUT)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set report_file $::env(CHECK_REPORT)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
foreach file $settings {
  source $file
}
set latency_limit(clk) $clock_latency_max_clk
set latency_limit(clk_h) $clock_latency_max_divided
set latency_limit(clk_q) $clock_latency_max_divided
set skew_limit $clock_skew_max

proc refuse {reason} {
  puts "clock report: FAIL, $reason"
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
# Late arrival of the active edge at a register clock pin, counted from the clk edge at the
# clock port's driver, so the divider is included for clk_h and clk_q.
proc clock_arrival {pin} {
  if {[get_property $pin lib_pin_name] in {CLK_N GATE_N}} {
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

# The divider flops feed the clock muxes, through buffers at most. They clock clk_h and clk_q
# rather than data and are reached early on purpose, so they stay out of the clk figures.
set divider {}
foreach clock {clk_h clk_q} {
  set front [get_property [get_clocks $clock] sources]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set cell [get_cells -of_objects $pin]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set source [get_cells -of_objects $driver]
          set clock_pins [get_pins -quiet -of_objects $source -filter "is_register_clock == 1"]
          if {[llength $clock_pins]} {
            dict set divider [get_full_name $source] [lindex $clock_pins 0]
          } else {
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
}
if {![dict size $divider]} {
  error "no divider flop found behind the clk_h and clk_q muxes"
}

set domains {clk clk_h clk_q}
foreach clock $domains {
  set arrivals($clock) {}
}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $divider [get_full_name [get_cells -of_objects $pin]]]} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {$name ni $domains} continue
    lappend arrivals($name) [list [clock_arrival $pin] [get_full_name $pin]]
  }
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

# LAUNCHING REGISTERS OF THE FORWARDED CLOCKS
proc launching_pins {from to} {
  set starts {}
  foreach end [all_paths $from $to] {
    set start [register_clock_pin [get_property $end startpoint]]
    if {$start ne ""} {
      dict set starts [get_full_name $start] $start
    }
  }
  return [dict values $starts]
}

# TABLE
set failures 0
set lines {}
lappend lines "clock report of $layout"
lappend lines "corner $corner (SRAMs TT), late arrival of the active edge"
lappend lines "parasitics $parasitics"
lappend lines ""
lappend lines [format "%-10s %6s %8s %8s %8s %8s %8s  %s" clock sinks first last limit skew limit verdict]
foreach clock $domains {
  if {![llength $arrivals($clock)]} {
    lappend lines [format "%-10s %6d %8s %8s %8s %8s %8s  %s" $clock 0 - - - - - "FAIL no register"]
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 $arrivals($clock)]
  set first [lindex $sorted 0 0]
  set last [lindex $sorted end 0]
  set skew [expr {$last - $first}]
  set verdict ok
  set missed {}
  if {$last > $latency_limit($clock)} {
    lappend missed insertion
  }
  if {$skew > $skew_limit} {
    lappend missed skew
  }
  if {[llength $missed]} {
    set verdict "FAIL [join $missed { and }]"
    incr failures
  }
  lappend lines [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $sorted] $first $last \
    $latency_limit($clock) $skew $skew_limit $verdict]
  set earliest($clock) [lindex $sorted 0 1]
  set latest($clock) [lindex $sorted end 1]
}
set sorted [lsort -real -index 0 [lmap pin [dict values $divider] {list [clock_arrival $pin] [get_full_name $pin]}]]
lappend lines [format "%-10s %6d %8.3f %8.3f %8s %8s %8s  %s" divider [dict size $divider] [lindex $sorted 0 0] \
  [lindex $sorted end 0] - - - "not a sink"]
set earliest(divider) [lindex $sorted 0 1]
set latest(divider) [lindex $sorted end 1]
lappend lines ""
foreach clock [concat $domains divider] {
  if {[info exists earliest($clock)]} {
    lappend lines "$clock first at $earliest($clock), last at $latest($clock)"
  }
}

lappend lines ""
lappend lines [format "%-10s %8s %9s %8s %8s %10s %8s  %s" forwarded pin registers first last difference limit verdict]
foreach {port clock} {clk_h_out clk_h clk_q_out clk_q} {
  set pin_time [get_property [sta::find_pin $port] arrival_max_rise]
  set launch [lsort -real [lmap pin [launching_pins $clock $port] {clock_arrival $pin}]]
  if {![llength $launch] || $pin_time eq ""} {
    lappend lines [format "%-10s %8s %9d %8s %8s %10s %8s  %s" $port - [llength $launch] - - - - "FAIL no launching register or no arrival"]
    incr failures
    continue
  }
  set first [lindex $launch 0]
  set last [lindex $launch end]
  set worst [expr {abs($pin_time - $first) > abs($pin_time - $last) ? $pin_time - $first : $pin_time - $last}]
  set verdict ok
  if {abs($worst) > $skew_limit} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-10s %8.3f %9d %8.3f %8.3f %10.3f %8.3f  %s" $port $pin_time [llength $launch] $first $last \
    $worst $skew_limit $verdict]
}

lappend lines ""
if {$failures} {
  lappend lines "clock report: FAIL, limits missed: $failures"
} else {
  lappend lines "clock report: PASS"
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
