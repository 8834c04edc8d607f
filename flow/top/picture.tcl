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
save_image -resolution 0.2 {*}$options $::env(PNG)
