read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# The supply grid would hide everything else. At this scale cells show only as density,
# and the routed view shows the clock wiring alone, since all signal wires together
# fill the die.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(VIEW) eq "clock"} {
  lappend options -display_option {Nets/Signal false}
} else {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 400 {*}$options $::env(PNG)
