# INPUTS
set layout $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)

# LIBRARIES AND LAYOUT
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $kit/sky130_sram_macros/lef/$sram.lef
}
read_def $layout
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {__(clk)?(buf|inv|bufinv)_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_capacitance {iterm} {
  global pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_caps($key)]} {
    set port [get_lib_pins -quiet */$key]
    if {[llength $port] != 1} {
      error "static nets: no single Liberty pin for $key"
    }
    set pin_caps($key) [get_property $port capacitance]
  }
  return $pin_caps($key)
}

# TREES
# A reset tree is every net from a RESET_B or SET_B pin back through buffers and
# inverters to the first other driver. The scan_en and test_mode trees are every net
# from their ports forward through buffers and inverters.
set trees {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $trees [$net getName]]} {
      dict set trees [$net getName] reset
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_repeater $driver]} break
      set net [input_net $driver]
    }
  }
}
foreach port {scan_en test_mode} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $trees [$net getName]] && [dict get $trees [$net getName]] eq $port} continue
      dict set trees [$net getName] $port
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          set out [output_net [$iterm getInst]]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
}

# TABLE
set out [open $table w]
puts $out "net\ttree\tpin_pf\tloads\tdriver"
foreach {name tree} $trees {
  set net [$block findNet $name]
  set capacitance 0.0
  set loads 0
  set driver -
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set capacitance [expr {$capacitance + [pin_capacitance $iterm]}]
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  puts $out [format "%s\t%s\t%.6f\t%d\t%s" $name $tree $capacitance $loads $driver]
}
close $out
puts "static nets: [dict size $trees] nets written to $table"
