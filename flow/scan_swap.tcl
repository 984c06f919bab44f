source [file join [file dirname [info script]] common.tcl]

load_stage 1_2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Every flop of the kit has a scan twin of the same drive with SCD and SCE added.
set twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrtn sdfrtn dfbbn sdfbbn dfbbp sdfbbp
  dfrbp sdfrbp dfsbp sdfsbp dfxbp sdfxbp edfxtp sedfxtp edfxbp sedfxbp}

# The divider flops make clk_h and clk_q, so they stay plain: a chain through them
# would hang scan data on a clock net.
lassign [clock_root_cells] clock_muxes divider_flops
set divider [lmap inst $divider_flops {$inst getName}]
puts "scan: clock generating flops kept plain: [lsort $divider]"

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [block_insts {regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]}] {
  set name [$inst getName]
  if {$name in $divider} {
    incr kept
    continue
  }
  regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} [[$inst getMaster] getName] -> kind drive
  if {![dict exists $twins $kind]} {
    error "no scan twin for [[$inst getMaster] getName] ($name)"
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_1]
  }

  # Build the twin beside the flop, move the connections across and take its name.
  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan twins, $kept kept plain"

report_design_area
save_stage 1_3_scan_swap
