set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)

# libraries of the corner, every threshold flavour
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/fakeregfile_128x64.lib

# both levels' routed netlists, linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pcrf_top

# extracted parasitics, the slice's once for each copy
read_spef $::env(TOP_SPEF)
foreach slice {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice$slice $::env(SLICE_SPEF)
}

# the trees are built, so port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $corner \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# the slow corner is held to setup, the fast one to hold
set failed 0
if {$corner eq "SS" && $setup < 0} {
  set failed 1
}
if {$corner eq "FF" && $hold < 0} {
  set failed 1
}
if {$failed} {
  puts "FAIL flat timing $mode $corner"
  exit 1
}
puts "PASS flat timing $mode $corner"
