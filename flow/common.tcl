source [file join [file dirname [info script]] settings.tcl]

# INPUTS
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set macro_lefs $::env(MACRO_LEFS)
set slow_libs [concat $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(MACRO_LIBS)]
set fast_libs [concat $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $::env(MACRO_LIBS)]
set func_sdc $::env(FUNC_SDC)
set rc_rules $platform/rcx_patterns.rules

set_thread_count $::env(THREADS)

proc read_libraries {} {
  global tech_lef cell_lef macro_lefs slow_libs fast_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name} {
  global results func_sdc platform dont_use_cells
  read_libraries
  read_db $results/$name.odb
  read_sdc $func_sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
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
proc clock_root_cells {} {
  set muxes [block_insts {string match u_clock_reset/u_clk_?_mux/* [$inst getName]}]
  set divider {}
  foreach mux $muxes {
    foreach iterm [$mux getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *df* [[[$driver getInst] getMaster] getName]]} {
          lappend divider [$driver getInst]
        }
      }
    }
  }
  return [list $muxes [lsort -unique $divider]]
}

# Late arrivals at the slow corner over the registers of one clock. The divider is left
# out, since its clock pin is no leaf of its tree.
proc leaf_window {clock} {
  if {![info exists ::leaf_skip]} {
    set ::leaf_skip [lmap inst [lindex [clock_root_cells] 1] {$inst getName}]
  }
  set skip $::leaf_skip
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_name [$pin instance]] in $skip} continue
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
