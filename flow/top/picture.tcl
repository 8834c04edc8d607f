# picture of a DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Misc/Instances/Names false
} {
  lappend options -display_option [list $control $value]
}
# a window of the die, in um, at a finer resolution, without the signal
# routing
if {[info exists ::env(AREA)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  save_image -area $::env(AREA) -resolution 0.05 {*}$options $::env(PNG)
} else {
  save_image -resolution 0.2 {*}$options $::env(PNG)
}
