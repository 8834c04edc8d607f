# self-contained constraints of one mode, from the delivered netlist
# ACTION=write reads the project's constraints on the routed netlist and
# writes them out with every port delay as a number against a register
# clock pin; ACTION=check reads that file alone on the same netlist and
# parasitics and fails on an unreadable file, a leftover reference to the
# project's scripts, or an unconstrained endpoint other than the reset
# synchronisers' first stages, whose inputs are asynchronous.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design pcrf_top
read_spef $::env(SPEF)

if {$::env(ACTION) eq "write"} {
  set ::SIGNOFF_MODE $::env(MODE)
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(SDC)
  exit 0
}

set channel [open $::env(SDC)]
set text [read $channel]
close $channel
# A register such as source_q may name a pin, so source counts only as a command.
if {[regexp -line {^\s*source\s} $text]} {
  puts "FAIL $::env(SDC): still sources a file"
  exit 1
}
foreach word {::env SIGNOFF_MODE clock_tree_built} {
  if {[string first $word $text] >= 0} {
    puts "FAIL $::env(SDC): still names $word"
    exit 1
  }
}
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL $::env(SDC): $message"
  exit 1
}

set asynchronous {u_rst_sync.stage1$_DFF_P_/D u_cfg_rst_sync.stage1$_DFF_P_/D}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $report "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$name ni $asynchronous} {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
set clocks [llength [all_clocks]]
if {[llength $unconstrained] || !$clocks} {
  puts "FAIL $::env(SDC): $clocks clocks, [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
  exit 1
}
puts [format "PASS %s: %d clocks, setup %.1f ps, no unconstrained endpoint but the two reset synchronisers' first stages" \
  $::env(SDC) $clocks [expr {[sta::worst_slack_cmd max] * 1e12}]]
