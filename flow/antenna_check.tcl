foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The same check as sign-off's, on the routed wires
set faults [check_antennas -report_file $::env(REPORT)]
puts "antenna check: $faults nets break a rule"
if {$faults != 0} {
  exit 1
}
