source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_global_place
set block [ord::get_db_block]

# CHAINS
# The chain lists come from the flops' places after global placement.
source $::env(SCAN_CHAINS)
if {[llength $scan_chain_lists] != $scan_chains} {
  error "[llength $scan_chain_lists] chain lists for $scan_chains chains"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $scan_chain_lists {
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]

  # Scan input port to the first flop
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $scan_in connect $net
  }
  foreach name $chain {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan flop $name is missing"
    }
    [$flop findITerm SCD] connect $net
    set net [output_net $flop Q]
  }

  # Last flop to the scan output port, in place of the RTL's constant
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[$iterm isOutputSignal] && [llength [lmap i [$driver getITerms] {
            if {[$i getNet] eq "NULL" || [$i isSpecial]} continue
            set i
          }]] <= 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "scan: chain $index has [llength $chain] flops, [lindex $chain 0] to [lindex $chain end]"
  incr index
}

# Ties that no longer drive anything
foreach inst [block_insts {string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]}] {
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

save_stage 2_2_scan_stitch
