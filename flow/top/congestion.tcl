# global route of the placed top, for congestion and a first look at wires
foreach library $::env(SLOW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(GRT_DIR)/congestion.rpt \
  -guide_file $::env(GRT_DIR)/route.guide -allow_congestion -verbose
write_db $::env(GRT_DIR)/3_grt.odb

# slow corner on global routes, ideal clocks
estimate_parasitics -global_routing
puts "\nslow corner on global routes"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end
