# timing view of one corner, and the abstract
# Each corner is written in a session of its own: with several corners
# loaded, every view would take the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set ::env(BLOCK_VIEW) 1
source $::env(VIEW_SDC)
set_wire_rc -clock -layer M5
if {$::env(VIEW_STAGE) in {5_route 6_final}} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# the model keeps the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${design}_$corner \
  $::env(VIEW_DIR)/${design}_$corner.lib
if {$::env(VIEW_STAGE) in {5_route 6_final}} {
  write_spef $::env(VIEW_DIR)/${design}_$corner.spef
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
