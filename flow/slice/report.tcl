# stage report: cells, thresholds, utilisation and slack at both corners
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage in {5_route 6_final}} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells
set counts [dict create flops 0 clock_gates 0 macros 0 physical 0 logic 0]
set flavours [dict create R 0 L 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } else {
    dict incr counts logic
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $counts flops] + [dict get $counts clock_gates] + [dict get $counts logic]}]

# free area: the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}

puts "report $stage"
puts [format "cells %d (flops %d, clock gates %d, other %d), macros %d, taps %d" \
  $cells [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts logic] \
  [dict get $counts macros] [dict get $counts physical]]
puts [format "cell area %.1f um2, row area %.1f um2, utilisation %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "flavours RVT %d, LVT %d, SLVT %d (%.1f%%)" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# slack
foreach corner {slow fast} {
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
