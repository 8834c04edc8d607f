# repair on the routed top
# Timing and the slew limit are repaired on extracted parasitics, with the
# routes mended by laypnr's repair_routed_timing, before fill. The routed
# top misses only on the writeback paths into the far slices, whose wires
# the global route underestimates.
source [file join [file dirname [info script]] .. flow common corners.tcl]
read_db $::env(STAGE_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set_routing_layers -signal M2-M7 -clock M4-M7

define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin $::env(SETUP_GOAL) -hold_margin $::env(HOLD_GOAL) \
  -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]

foreach corner {slow fast} {
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -violators
write_db $::env(STAGE_OUT)
