source [file join [file dirname [info script]] common.tcl]

# One session for each corner: with several corners loaded, the fast model would take
# the slow clock-to-output times and hide hold at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $::env(FINAL_ODB)

# CONSTRAINTS
# The port drivers stay out of the timing models, or each arc would count the clock
# port's driving cell once more at the top. The views read a copy without them.
set view_sdc $views/${design}_views.sdc
set original [open $func_sdc]
set copy [open $view_sdc w]
foreach line [split [read $original] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $original
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner takes the kit's rules for its own end of the RC spread (slow max, fast
# min), as sign-off does, and not the platform's nominal ones that the flow repairs with.
set rc_end [dict get {slow max fast min} $corner]
set spef $views/[expr {$corner eq "slow" ? $design : "${design}_$corner"}].spef
use_kit_via_resistance
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_end.calibre
write_spef $spef
read_spef $spef

# NETLIST AND ABSTRACT
if {$corner eq "slow"} {
  write_verilog $views/$design.v
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The abstract blocks every layer over the whole bounding box, the notch included,
  # where the chip places the MAC. Each blockage is cut back to the L, one rectangle
  # for each band between the outline's corners.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [[$block getDieAreaPolygon] getPoints]
  set corners [llength $outline]
  set ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
  set rects {}
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    set xs {}
    for {set index 0} {$index < $corners} {incr index} {
      lassign [lindex $outline $index] xa ya
      lassign [lindex $outline [expr {($index + 1) % $corners}]] xb yb
      if {$xa == $xb && min($ya, $yb) <= $y1 && max($ya, $yb) >= $y2} {
        lappend xs $xa
      }
    }
    foreach {x1 x2} [lsort -integer $xs] {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list $x1 $y1 $x2 $y2] {
        expr {$value / double($dbu)}
      }]]
    }
  }
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set file [open $views/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set output {}
  set obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    }
    if {$obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]
      && $x1 == 0 && $y1 == 0 && abs($x2 - $width) < 0.001 && abs($y2 - $height) < 0.001} {
      lappend output {*}$rects
    } else {
      lappend output $line
    }
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file [join $output \n]
  close $file
}

# TIMING MODEL
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
report_tns
report_wns
report_worst_slack -min
