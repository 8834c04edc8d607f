# mode
# signoff names func or shift. The layout flow names none and gets the
# functional clocks with scan_en left free, so that shift paths are repaired
# for hold at the functional period as well.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "pcrf_top.sdc: unknown mode $mode"
}

# clk
set core_period 870
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]

# cfg_clk
set cfg_period 4000
if {$mode eq "shift"} {
  set cfg_period 10000
}
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# scan_en is held low in functional operation and high while the chains
# shift; it also opens every clock gate. In shift it is held at the scan
# flops' select pins, not at the port: the timer passes no clock through an
# integrated clock gate whose test enable is held at 1, which would leave
# every gated register and macro pin without a clock. The gates' enables stay
# free, so their clocks pass and the scan_en paths to them are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# drive and load
# The clock driver would be counted into every arc of a timing view, so
# views are written with BLOCK_VIEW set and no driver on the clocks.
if {[info exists ::env(BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so it gets twice the derate; it is
# loaded where the slices are timed flat
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_check $macro_cells
}

# clock crossings
# The control port is a four-phase handshake with a two-flop synchroniser
# on each request and acknowledge, and its address and data stay stable
# while the request is high. Each crossing is bounded to one core period so
# that the held words settle before the synchronised handshake reads them;
# hold does not apply between the asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# resets
# rst_n and cfg_rst_n may change at any time and only reach their own
# two-flop synchronisers, so a bound replaces the input budget and the hold
# check.
set reset_ports [get_ports {rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# port budgets
# Budgets count from the mean clock arrival at the registers of the port's
# clock. In shift mode every port gets 40% of the shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

set request_inputs [get_ports {req_valid req_warp[*] req_src0[*] req_src1[*] req_src2[*] req_mask[*] req_tag[*]}]
set request_outputs [get_ports req_ready]
set result_inputs [get_ports {res_valid res_data[*] res_mask[*] res_warp[*] res_reg[*]}]
set bundle_inputs [get_ports bnd_ready]
set bundle_outputs [get_ports {bnd_valid bnd_src0[*] bnd_src1[*] bnd_src2[*] bnd_tag[*] bnd_mask[*]}]
set control_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_inputs [get_ports {scan_in[20]}]
set cfg_scan_outputs [get_ports {scan_out[20]}]

set request_budget 380
set result_budget 475
set bundle_budget 335
set control_budget 2000
set scan_budget [expr {0.4 * $core_period}]
if {$mode eq "shift"} {
  set request_budget 4000
  set result_budget 4000
  set bundle_budget 4000
  set control_budget 4000
  set scan_budget 4000
}

# request port, west edge
set_input_delay {*}$core_outside -max $request_budget $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max $request_budget $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# result port, west edge
set_input_delay {*}$core_outside -max $result_budget $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs

# bundle port, east edge
set_input_delay {*}$core_outside -max $bundle_budget $bundle_inputs
set_input_delay {*}$core_outside -min 0 $bundle_inputs
set_output_delay {*}$core_outside -max $bundle_budget $bundle_outputs
set_output_delay {*}$core_outside -min 0 $bundle_outputs

# control port, on cfg_clk
set_input_delay {*}$cfg_outside -max $control_budget $control_inputs
set_input_delay {*}$cfg_outside -min 0 $control_inputs
set_output_delay {*}$cfg_outside -max $control_budget $control_outputs
set_output_delay {*}$cfg_outside -min 0 $control_outputs

# scan ports
# In functional operation they carry no data; 40% of the core period
# (348 ps), as in shift, keeps them timed for the flow, which leaves
# scan_en free. Chain 20 holds the cfg_clk
# registers, and scan_en reaches both clocks' registers.
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$cfg_outside -max $scan_budget $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max $scan_budget $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs
set_input_delay {*}$cfg_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]

# scan enable in the layout's own mode
# scan_en changes only between shift and capture, never within a
# functional cycle, so its setup is judged in shift alone. Its hold stays,
# so that the shift paths are still repaired.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
