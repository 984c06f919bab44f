# LAST ROUNDS ON SIGN-OFF'S PORT BUDGETS
# The clk ports' budgets count from the register whose clock arrival lies nearest the
# mean (at_mean_arrival, 'signoff help timing'). Sign-off picks that register at each
# corner alone, on its extraction of the finished layout. The ECO reads the constraints
# once, as it loads the routed database: it picks the register before any SPEF is read
# and before its clock passes move the registers, and one register for both corners of
# both modes. On full24's finished layout the clock of its pick arrived 0.27 ns before
# that of sign-off's at ss, so the ECO's final report read +0.244 ns on the path from
# s_axis_tvalid to u_ingress/s_axis_tready, which sign-off failed by 0.0255 ns. Picked
# afresh after the SPEFs, from all four scenes, it read +0.037 ns; with setup counted
# from the register nearest the slow corner's mean and hold from the one nearest the
# fast corner's, it read -0.030 ns. The last rounds then moved that register behind a
# skew buffer, and the path met.
#
# This stage takes the ECO's finished layout, with the crossing registers' skew
# buffers of flow/eco_cross.tcl, into a folder of its own (close/) and runs the
# ECO's last rounds and its finish on it (flow/eco.tcl with ECO_RESUME=last),
# with the clk port budgets counted, after every extraction that the session reads,
# as sign-off counts them: setup from the register nearest the slow corner's mean,
# hold from the one nearest the fast corner's, in each mode.

set eco_results $::env(RESULTS_DIR)
set close_results [file join $eco_results close]
set close_reports [file join $::env(REPORTS_DIR) close]
file mkdir $close_results $close_reports
foreach {name copy} {5_eco_cross.odb 5_eco.odb 5_eco_rounds_state.tcl 5_eco_rounds_state.tcl} {
  if {![file exists $eco_results/$name]} {
    error "eco close: $eco_results/$name is missing"
  }
  file copy -force $eco_results/$name $close_results/$copy
}
set ::env(RESULTS_DIR) $close_results
set ::env(REPORTS_DIR) $close_reports

# The register of a mode's scene whose clk arrival, midway between early and late, lies
# nearest the mean of all its rising-edge registers (the sinks that at_mean_arrival
# counts).
proc close_anchor {found scene} {
  if {![dict exists $found $scene]} {
    error "eco close: no clk arrivals at $scene"
  }
  set pins [dict get $found $scene]
  set mean [::clock_arrival::mean $pins]
  set best ""
  set gap ""
  dict for {pin time} $pins {
    set off [expr {abs($time - $mean)}]
    if {$gap eq "" || $off < $gap} {
      set gap $off
      set best $pin
    }
  }
  return [list [get_full_name $best] $mean $gap]
}

# Each clk port delay that counts from a register is set again from the mode's own
# picks. Every such port must have exactly one setup and one hold delay, both on clk,
# before and after; anything else stops the stage.
proc close_anchor_port_budgets {} {
  global close_results
  foreach mode {func shift} {
    set_mode $mode
    set found [::clock_arrival::sinks clk]
    set picks {}
    foreach {end scene} [list max ${mode}_slow min ${mode}_fast] {
      lassign [close_anchor $found $scene] pin mean gap
      dict set picks $end $pin
      puts [format "eco close: %s %s budgets count from %s, %.4f ns off the mean of %.4f ns at %s" \
        $mode [dict get {max setup min hold} $end] $pin $gap $mean $scene]
    }
    set budgets [close_port_budgets $mode before]
    dict for {key delay} $budgets {
      lassign $key command port end
      $command $delay -clock [get_clocks clk] -$end -reference_pin [get_pins [dict get $picks $end]] [get_ports $port]
    }
    set after [close_port_budgets $mode after]
    if {[dict size $after] != [dict size $budgets]} {
      error "eco close: $mode has [dict size $after] clk port delays after the new picks, [dict size $budgets] before"
    }
    dict for {key delay} $after {
      if {![dict exists $budgets $key] || abs($delay - [dict get $budgets $key]) > 1e-6} {
        error "eco close: $mode port delay $key changed value with the new picks"
      }
    }
    puts "eco close: $mode, [dict size $budgets] clk port delays count from the new picks"
  }
  set_mode func
}

# {command port end} -> delay of the clk port delays that name a reference register,
# from the timer's own copy of the mode's constraints.
proc close_port_budgets {mode tag} {
  global close_results
  set file $close_results/port_budgets_${mode}_$tag.sdc
  write_sdc $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set budgets {}
  set ports {}
  foreach line $lines {
    if {![string match "set_*put_delay *-reference_pin*" $line]} continue
    if {![regexp {^(set_(?:in|out)put_delay) (-?[\d.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> command delay end port]} {
      error "eco close: unparsed port delay in $file: $line"
    }
    set key [list $command $port $end]
    if {[dict exists $budgets $key]} {
      error "eco close: more than one $end delay on $port in $file"
    }
    dict set budgets $key $delay
    dict incr ports $port
  }
  dict for {port count} $ports {
    if {$count != 2} {
      error "eco close: $port has $count clk port delays in $file, not one setup and one hold"
    }
  }
  if {![dict size $budgets]} {
    error "eco close: no clk port delay with a reference register in $file"
  }
  return $budgets
}

# The ECO reads each extraction into the four scenes, shift_fast last; the budgets are
# counted again once all four are read.
rename read_spef close_read_spef
proc read_spef {args} {
  close_read_spef {*}$args
  if {[lsearch -exact $args shift_fast] >= 0} {
    close_anchor_port_budgets
  }
}

set ::env(ECO_RESUME) last
source [file join [file dirname [info script]] eco.tcl]
