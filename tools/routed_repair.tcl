# repair on a routed level
# Timing and the slew limit are repaired on extracted parasitics, with the
# routes mended by laypnr's repair_routed_timing, before fill. The global
# route underestimates some long wires: at the top the writeback paths into
# the far slices missed setup, and in the slice a hold buffer that drives
# write mask pins of two macros broke the slew limit after the detailed
# route. ROUTING_LAYERS holds the level's set_routing_layers options.
source [file join [file dirname [info script]] .. flow common corners.tcl]
read_db $::env(STAGE_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set_routing_layers {*}$::env(ROUTING_LAYERS)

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
