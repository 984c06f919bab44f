source [file join [file dirname [info script]] common.tcl]

load_stage 1_1_floorplan
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Only met5 reaches the block's edge, where the chip grid meets it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch -offset $strap_met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch -offset $strap_met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAMs bring their own met4 rings and straps, so the met5 straps drop onto them.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# BLOCK PINS
# Each net is fed at the block's edge only: a short pin where each met5 strap ends on
# the outline, none along the straps.
set dbu [$block getDbUnitsPerMicron]
set pin_length [expr {round($supply_pin_length * $dbu)}]
set die [$block getDieArea]
set outline [$block getDieAreaPolygon]
set edge_xs [lsort -integer -unique [lmap point [$outline getPoints] {lindex $point 0}]]
set met5 [[$block getTech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5} continue
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      foreach end [list $x1 $x2] side {left right} {
        if {$end ni $edge_xs} continue
        set pin [odb::dbBPin_create $bterm]
        if {$side eq "left"} {
          odb::dbBox_create $pin $met5 $x1 [$shape yMin] [expr {$x1 + $pin_length}] [$shape yMax]
        } else {
          odb::dbBox_create $pin $met5 [expr {$x2 - $pin_length}] [$shape yMin] $x2 [$shape yMax]
        }
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "grid: $net_name has $pins block pins at met5 strap ends"
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 1_2_pdn
