# timing of a stage at the slow and fast corners
source [file join [file dirname [info script]] .. common corners.tcl]
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# extracted parasitics once routed, else placement estimates
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# the port budgets count from the built tree once there is one
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(STAGE_SDC)

# cells and area
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 slices 0.0]
set counts [dict create cells 0 flops 0 taps 0 fill 0 slices 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind slices
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind fill
  } else {
    set kind cells
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict incr counts flops
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts "\ncells"
puts [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
dict for {kind count} $counts {
  if {$kind eq "flops"} continue
  puts [format "%s %d, %.1f um2" $kind $count [dict get $areas $kind]]
}
puts "flops [dict get $counts flops]"

puts "\nslack"
foreach corner {slow fast} {
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

puts "\nworst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew cap fanout} -digits 1

puts "\ndesign rules, slow corner"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# a breakdown of the failing paths, where the tool has one
if {[info exists ::env(PATH_CAUSES)]} {
  source $::env(PATH_CAUSES)
}
