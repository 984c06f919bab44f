# AREA CLASSES AND CLOCK WALK
# The area script reads the layout, walks the trees and classes every cell; its globals
# (tree_cells, root_muxes, clock_roots, synthesized) are used below.
source $::env(AREA_SCRIPT)
set tree_file $::env(TREE_TABLE)
set cell_file $::env(CELL_TABLE)

# TREE LEVELS
# Level 1 is the first cell below a root (the clk port or a mux output). A clock gate
# is a level, and the cells below it keep the domain of its input clock.
proc cell_kind {master_name} {
  global clock_gate_pattern
  if {[string match $clock_gate_pattern $master_name]} {
    return gate
  } elseif {[is_delay_master $master_name]} {
    return delay
  } elseif {[regexp {__(clk)?inv_} $master_name]} {
    return inverter
  }
  return buffer
}

set tree_rows {}
foreach mux $root_muxes clock {clk_h clk_q} {
  lappend tree_rows [list [plain_name $mux] [[$mux getMaster] getName] $clock 0 mux -]
}
foreach {clock root} $clock_roots {
  set front [list [list $root 0 -]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level gate
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$inst in $root_muxes || [$master getType] eq "CORE_ANTENNACELL"} continue
        set master_name [$master getName]
        set name [plain_name $inst]
        if {[clock_pin $iterm]} {
          if {[string match $clock_gate_pattern $master_name]} {
            lappend tree_rows [list $name $master_name $clock [expr {$level + 1}] gate $gate]
            foreach out [output_nets $inst] {
              lappend next [list $out [expr {$level + 1}] $name]
            }
          } else {
            set kind [expr {[$master isBlock] ? "macro" : "register"}]
            lappend tree_rows [list $name $master_name $clock $level $kind $gate]
          }
        } elseif {[is_buffer_master $master_name]} {
          lappend tree_rows [list $name $master_name $clock [expr {$level + 1}] [cell_kind $master_name] $gate]
          foreach out [output_nets $inst] {
            lappend next [list $out [expr {$level + 1}] $gate]
          }
        }
      }
    }
    set front $next
  }
}

set handle [open $tree_file w]
puts $handle [join {instance cell domain level kind gate} \t]
foreach row $tree_rows {
  puts $handle [join $row \t]
}
close $handle

# CELL CLASSES
# The same rules as the area script, one row a cell.
proc area_class {inst} {
  global fill_cells decap_cells tap_cell synthesized tree_cells
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name $inst]
  set leaf [lindex [split $name /] end]
  if {$master_name in $fill_cells} {
    return fill
  } elseif {$master_name in $decap_cells} {
    return decap
  } elseif {$master_name eq $tap_cell} {
    return tap
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    return antenna
  } elseif {[dict exists $synthesized $name]} {
    set original [dict get $synthesized $name]
    if {$original eq $master_name} {
      return logic_same
    } elseif {[regexp {__s(df|edf|dl)} $master_name] && ![regexp {__s(df|edf|dl)} $original]} {
      return logic_scan
    }
    return logic_resized
  } elseif {[dict exists $tree_cells $name] || [string match clk_* $leaf]} {
    return clock
  } elseif {[regexp {^(input|output)[0-9]+$} $leaf]} {
    return port
  } elseif {[string match *hold* $leaf] || [is_delay_master $master_name]} {
    return hold
  } elseif {[string match rebuffer* $leaf]} {
    return setup_rebuffer
  } elseif {[string match remap* $leaf]} {
    return setup_remap
  } elseif {[string match load_slew* $leaf]} {
    return slew_load
  } elseif {[string match max_cap* $leaf]} {
    return slew_cap
  } elseif {[regexp {^(fanout|split|wire)[0-9]+$} $leaf]} {
    return slew_fanout
  } elseif {[string match ant* $leaf]} {
    return antenna_buffer
  } elseif {[string match *conb_1 $master_name]} {
    return tie
  }
  return other
}

# LOAD OWNER
# A cell that layout added at the top takes the unit of its nearest hierarchical load,
# searched forward through other top-level cells.
proc nearest_load {inst} {
  set front [list $inst]
  set seen [dict create [$inst getId] 1]
  for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach net [output_nets $cell] {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set other [$iterm getInst]
          if {[dict exists $seen [$other getId]]} continue
          dict set seen [$other getId] 1
          set name [plain_name $other]
          if {[string first / $name] >= 0} {
            return $name
          }
          lappend next $other
        }
      }
    }
    set front $next
  }
  return -
}

# LANE FIFO CONE
# Synthesis flattened the beat FIFO into the lane, so its read logic has no name. A cell
# joins the FIFO when every input is driven by a FIFO register or by a cell already in.
set fifo {}
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[[0-9]+\]\.u_lane/u_fifo\.} [plain_name $inst]]} {
    dict set fifo [$inst getId] 1
    lappend front $inst
  }
}
while {[llength $front]} {
  set next {}
  foreach cell $front {
    foreach net [output_nets $cell] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set other [$iterm getInst]
        if {[dict exists $fifo [$other getId]] || [is_sequential $other] || [[$other getMaster] isBlock]} continue
        set inside 1
        foreach input [input_iterms $other] {
          set driver {}
          foreach pin [[$input getNet] getITerms] {
            if {[$pin isOutputSignal]} {
              set driver [$pin getInst]
            }
          }
          if {$driver eq {} || ![dict exists $fifo [$driver getId]]} {
            set inside 0
            break
          }
        }
        if {$inside} {
          dict set fifo [$other getId] 1
          lappend next $other
        }
      }
    }
  }
  set front $next
}
puts "lane FIFO cone: [dict size $fifo] cells"

set handle [open $cell_file w]
puts $handle [join {instance cell area_um2 class load part} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    set class macro
  } else {
    set class [area_class $inst]
  }
  set load -
  if {[string first / $name] < 0 && $class ni {fill decap tap}} {
    set load [nearest_load $inst]
  }
  set part [expr {[dict exists $fifo [$inst getId]] ? "fifo" : "-"}]
  puts $handle [join [list $name [$master getName] [format %.4f [master_area $master]] $class $load $part] \t]
}
close $handle
puts "tree table: [llength $tree_rows] rows in $tree_file"
