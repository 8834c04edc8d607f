# provisional abstract of the slice, from its floorplan
# Size and pins come from the DEF, and M1 to M6, the slice's own layers,
# are blocked over the whole slice.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SLICE_DEF)

write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF)

set lef [open $::env(SLICE_LEF)]
set text [read $lef]
close $lef
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![regexp "OBS.*LAYER $layer ;" $text]} {
    error "the abstract leaves $layer open over the slice"
  }
}
