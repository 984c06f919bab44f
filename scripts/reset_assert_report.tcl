# INPUTS
set layout $::env(CHECK_LAYOUT)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
foreach file $settings {
  source $file
}
if {$mode ni {func shift}} {
  error "CHECK_MODE is $mode, not func or shift"
}

proc refuse {reason} {
  puts "reset assert report: FAIL, $reason"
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

# The timer leaves the clear and preset arcs of the registers out unless told.
set sta_preset_clear_arcs_enabled 1

# CLOCK DOMAINS
# A register is in clk_h or clk_q when its clock comes through that clock's mux, and in
# clk otherwise. The timer's clocks can't tell this in shift, where the muxes pass clk.
set domain_of_pin {}
foreach domain {clk_h clk_q} {
  set mux [get_cells u_clock_reset/u_${domain}_mux/* -filter "ref_name =~ sky130_fd_sc_hd__mux2*"]
  if {[llength $mux] != 1} {
    error "no single clock mux for $domain"
  }
  set mux_output [get_pins -of_objects $mux -filter "direction == output"]
  foreach pin [get_fanout -from $mux_output -endpoints_only -trace_arcs all] {
    if {[get_property $pin is_register_clock]} {
      dict set domain_of_pin [get_full_name $pin] $domain
    }
  }
}
proc pin_domain {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::domain_of_pin $name]} {
    return [dict get $::domain_of_pin $name]
  }
  return clk
}

# An SRAM with its two ports on different clocks is listed in both domains.
set domain_cells [dict create clk {} clk_h {} clk_q {}]
foreach cell [all_registers -cells] {
  set domains {}
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    dict set domains [pin_domain $pin] 1
  }
  foreach domain [dict keys $domains] {
    dict lappend domain_cells $domain $cell
  }
}

# LOCAL RESETS
# In func each domain reset leaves its synchronizer's rst_reg. In shift the bypass
# passes por_n, so the paths start at the port and only the reset pins tell the domains
# apart.
set resets {
  mac_rst_n  u_reset_c clk
  pcie_rst_n u_reset_h clk_h
  mgmt_rst_n u_reset_q clk_q
}
set async_pins {RESET_B SET_B}

# Worst paths of one check, of all ends and of the ends that the mode uses, each as a
# dict or empty. The library's checks on D and SCD hold whatever the scan enable, but
# only SCD is read in shift and only the others in func. Only func ends that the mode
# reads are judged: in shift every register runs on clk and por_n clears all three
# domains at once, so no domain keeps running through another's reset. The reset pin must lie before
# the end, so that the path takes a clear or preset arc, and the end register's clock
# must come from another domain.
proc worst_paths {source tree_pins targets home check} {
  set ends [find_timing_paths -from $source -through $tree_pins -to $targets -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set tree [dict create]
  foreach pin $tree_pins {
    dict set tree [get_full_name $pin] 1
  }
  set result [dict create all {} used {}]
  set failing 0
  set count 0
  set cleared {}
  foreach end $ends {
    set capture [get_property $end endpoint_clock_pin]
    if {$capture eq "" || [pin_domain $capture] eq $home} continue
    set points [get_property $end points]
    set through ""
    foreach point [lrange $points 0 end-1] {
      set pin [get_property $point pin]
      if {[dict exists $tree [get_full_name $pin]]} {
        set through [get_full_name $pin]
        set through_cell [get_full_name [get_cells -of_objects $pin]]
        set through_arrival [get_property $point arrival]
        break
      }
    }
    if {$through eq ""} continue
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    incr count
    set endpoint [get_property $end endpoint]
    set scan_input [expr {[get_property $endpoint lib_pin_name] eq "SCD"}]
    if {$slack < 0 && $::mode eq "func" && !$scan_input} {
      incr failing
      dict set cleared $through_cell 1
    }
    set kinds all
    if {$scan_input == ($::mode eq "shift")} {
      lappend kinds used
    }
    foreach kind $kinds {
      set worst [dict get $result $kind]
      if {$worst ne "" && $slack >= [dict get $worst slack]} continue
      set end_clock [get_property $end endpoint_clock]
      dict set result $kind [dict create slack $slack \
        start [get_full_name [get_property $end startpoint]] \
        through $through \
        end [get_full_name $endpoint] \
        end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] \
        end_domain [pin_domain $capture] \
        tree [expr {$through_arrival - [get_property [lindex $points 0] arrival]}] \
        onward [expr {[get_property [lindex $points end] arrival] - $through_arrival}]]
    }
  }
  dict set result ends $count
  dict set result failing $failing
  dict set result cleared [dict size $cleared]
  return $result
}

# Failing ends behind every cleared register, grouped by the RTL register. Each reset pin
# is searched on its own, because the worst path of an end names only one of the registers
# that reach it, and a fix on that one would bring the next to light.
proc failing_groups {source tree_pins targets home check} {
  set groups [dict create]
  foreach pin $tree_pins {
    set paths [find_timing_paths -from $source -through $pin -to $targets -path_delay $check \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set ends {}
    foreach path $paths {
      set capture [get_property $path endpoint_clock_pin]
      if {$capture eq "" || [pin_domain $capture] eq $home} continue
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || $slack >= 0} continue
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint lib_pin_name] eq "SCD"} continue
      lappend ends [get_full_name $endpoint] $slack [pin_domain $capture] 0
    }
    if {![llength $ends]} continue

    set cell [get_full_name [get_cells -of_objects $pin]]
    regsub {\$_.*$} $cell {} name
    regsub {(\[\d+\])+$} $name {} name
    dict set groups $name cells $cell 1
    foreach {end slack domain scan_input} $ends {
      dict set groups $name ends $end $scan_input
      dict set groups $name domains $domain 1
      if {![dict exists $groups $name worst] || $slack < [dict get $groups $name worst]} {
        dict set groups $name worst $slack
      }
    }
  }
  return $groups
}

# Registers of other domains in the fanout of the cleared ones, whatever the constraints
# say, to tell a path that the SDC drops from one that isn't there.
proc registers_reached {tree_pins home} {
  set outputs {}
  foreach cell [lsort -unique [get_cells -of_objects $tree_pins]] {
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  set reached {}
  foreach pin [get_fanout -from $outputs -endpoints_only -trace_arcs all] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      if {[pin_domain $clock_pin] ne $home} {
        dict set reached [get_full_name $cell] 1
      }
    }
  }
  return [dict size $reached]
}

# WORST PATHS
set rows {}
set listings {}
set used_rows {}
set failures {}
foreach {reset instance home} $resets {
  set register [get_cells -quiet u_clock_reset/$instance*rst_reg*]
  if {[llength $register] != 1} {
    error "no single rst_reg in u_clock_reset/$instance"
  }
  set register_output [get_pins -of_objects $register -filter "direction == output"]
  set tree_pins {}
  foreach pin [get_fanout -from $register_output -endpoints_only -trace_arcs all] {
    if {[get_property $pin lib_pin_name] in $async_pins} {
      lappend tree_pins $pin
    }
  }
  if {![llength $tree_pins]} {
    error "rst_reg of $instance reaches no reset pin"
  }
  set source [expr {$mode eq "func" ? $register : [get_ports por_n]}]
  set targets {}
  dict for {domain cells} $domain_cells {
    if {$domain ne $home} {
      lappend targets {*}$cells
    }
  }

  set timed 0
  foreach check {max min} {
    set found [worst_paths $source $tree_pins $targets $home $check]
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set worst [dict get $found all]
    if {$worst eq ""} {
      set reached [registers_reached $tree_pins $home]
      if {$reached} {
        set note "none timed, though the cleared registers reach $reached registers of other domains"
      } else {
        set note "none, the cleared registers reach no register of another domain"
      }
      lappend rows [list $reset $label note $note]
      lappend used_rows [list $reset $label note none]
      continue
    }
    incr timed
    if {$mode eq "func" && [dict get $worst end_clock] ne [dict get $worst end_domain]} {
      error "[dict get $worst end] is on clock [dict get $worst end_clock] but in the [dict get $worst end_domain] tree"
    }
    lappend rows [list $reset $label path [dict merge $worst [dict remove $found all used]]]
    if {[dict get $found used] ne ""} {
      lappend used_rows [list $reset $label path [dict get $found used]]
    } else {
      lappend used_rows [list $reset $label note "none"]
    }
    if {[dict get $found failing]} {
      lappend failures "$reset $label: [dict get $found failing] of [dict get $found ends] ends below 0,\
 through [dict get $found cleared] cleared registers"
      set groups [failing_groups $source $tree_pins $targets $home $check]
      set listed {}
      dict for {name group} $groups {
        foreach end [dict keys [dict get $group ends]] {
          dict set listed $end 1
        }
      }
      if {[dict size $listed] != [dict get $found failing]} {
        error "$reset $label: the register groups hold [dict size $listed] failing ends, not [dict get $found failing]"
      }
      lappend listings $reset $label $groups
    }
  }
  if {!$timed} {
    lappend failures "$reset: no timed path through a reset pin into another domain"
  }
  dict set tree_sizes $reset [llength $tree_pins]
}

# REPORT
proc table {rows} {
  set format "%-10s %-5s %-12s %-5s %7s %5s %6s %5s %7s %-5s %-6s  %s  %s  %s"
  set lines [list [format $format reset mode corner check slack tree onward ends failing clock domain \
    start through end]]
  foreach row $rows {
    lassign $row reset label kind worst
    if {$kind eq "note"} {
      lappend lines [format "%-10s %-5s %-12s %-5s %s" $reset $::mode $::corner $label $worst]
      continue
    }
    set ends [expr {[dict exists $worst ends] ? [dict get $worst ends] : "-"}]
    set failing [expr {[dict exists $worst failing] ? [dict get $worst failing] : "-"}]
    lappend lines [format $format $reset $::mode $::corner $label [format %.3f [dict get $worst slack]] \
      [format %.2f [dict get $worst tree]] [format %.2f [dict get $worst onward]] $ends $failing \
      [dict get $worst end_clock] [dict get $worst end_domain] [dict get $worst start] \
      [dict get $worst through] [dict get $worst end]]
  }
  return $lines
}

set lines {}
lappend lines "reset assert report of $layout"
lappend lines "mode $mode ($sdc), corner $corner (SRAMs TT)"
lappend lines "parasitics $parasitics"
lappend lines "worst path from each domain reset through a clear or preset arc to a register of another domain"
lappend lines "tree: source to reset pin, onward: reset pin to end (ns), ends: such ends, failing: judged ends below 0"
lappend lines "the first table holds every end; in func a scan input (SCD) is listed there but not judged, since func never reads it"
lappend lines ""
lappend lines {*}[table $rows]
lappend lines ""
lappend lines "ends that this mode reads ([expr {$mode eq "shift" ? "scan inputs" : "all but scan inputs"}]), for reading only"
lappend lines {*}[table $used_rows]
lappend lines ""
dict for {reset size} $tree_sizes {
  lappend lines "$reset: $size reset pins after its rst_reg"
}

if {[llength $listings]} {
  lappend lines ""
  lappend lines "registers behind the failing ends, by RTL name: bits with a failing path of their own, the ends that"
  lappend lines "they reach (scan: of those, scan inputs), the worst slack (ns) and the domain of the ends"
}
foreach {reset label groups} $listings {
  set bits 0
  dict for {name group} $groups {
    incr bits [dict size [dict get $group cells]]
  }
  lappend lines ""
  lappend lines "$reset $label, cleared registers with a failing path of their own: $bits bits in [dict size $groups] registers"
  set format "  %-56s %5s %6s %5s %8s  %s"
  lappend lines [format $format register bits ends scan worst domain]
  set order {}
  dict for {name group} $groups {
    lappend order [list $name [dict get $group worst]]
  }
  foreach entry [lsort -real -index 1 $order] {
    set group [dict get $groups [lindex $entry 0]]
    set scan_ends [tcl::mathop::+ {*}[dict values [dict get $group ends]]]
    lappend lines [format $format [lindex $entry 0] [dict size [dict get $group cells]] [dict size [dict get $group ends]] \
      $scan_ends [format %.3f [dict get $group worst]] [join [lsort [dict keys [dict get $group domains]]] ,]]
  }
}

lappend lines ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "  $failure"
  }
  lappend lines "reset assert report: FAIL, [llength $failures] findings"
} else {
  if {$mode eq "func"} {
    lappend lines "reset assert report: PASS, $mode at $corner"
  } else {
    lappend lines "reset assert report: PASS, $mode at $corner reported and not judged, since por_n clears every domain at once"
  }
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
