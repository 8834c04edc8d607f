# port budgets follow the built tree
# The constraints count port delays from the registers' mean clock arrival,
# which exists only now; timing repair therefore runs here, after the
# constraints are read again, and not inside the tree step.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_wire_rc -clock -layer M5

# macro clock gates
# The tree is balanced through each macro's clock gates, so a gate's own
# clock comes one gate delay ahead of the registers. The read gate's enable
# is the grant, the latest input of the slice, and its check there came
# short by a few ps. One buffer in front of every macro gate's clock pin
# moves the checks, rclk and wclk about 20 ps later at the slow corner:
# the read data has over 600 ps to spare, both pins stay together as they
# were on free clocks, and within the port-skew limit of the mean.
foreach gate_clock [get_pins {u_bank*.u_read_clock_gate.u_icg/CLK u_bank*.u_write_clock_gate.u_icg/CLK}] {
  set names [split [get_full_name $gate_clock] .]
  set gate [lindex $names 0]_[lindex [split [lindex $names 1] _] 1]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $gate_clock \
    -buffer_name ${gate}_gate_delay -net_name ${gate}_gate_clk
}

estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
