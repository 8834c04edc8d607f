# mode
# signoff names func or shift. The layout flow names none and gets the
# functional clock with scan_en left free, so that shift paths are repaired
# for hold at the functional period as well.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "pcrf_slice.sdc: unknown mode $mode"
}

# clk
set core_period 870
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# A timing view would count the clock port's driver into every arc, so the
# views are written with BLOCK_VIEW set and no driver on clk.
if {[info exists ::env(BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The scan outputs of the northern slices run up to 200 um to the top's pins
# on the south edge, so they are sized for a long wire.
set_load 25 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only, so it gets twice the derate. Its setup
# time is derated too; an early derate would shrink its hold time.
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# port budgets
# Budgets count from the mean clock arrival at the slice's registers. They
# are taken from the top's pipeline (edge numbers as in the design plan,
# section Pipeline), and the top is timed against the same numbers through
# the slice's timing view. -max is the time spent outside the slice. -min is
# the least time that the top's launching register and logic are credited
# with; the rest of the hold time is built inside the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set read_ports [get_ports {rd_en[*] rd_addr[*]}]
set write_ports [get_ports {wr_en[*] wr_addr[*] wr_data[*] wr_mask[*]}]
set operand_ports [get_ports {op_load[*] op_bank[*]}]
set select_ports [get_ports {disp_sel[*]}]
set load_ports [get_ports disp_load]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set data_outputs [get_ports {out_data[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  # shift: every port gets 40% of the shift period, as at the top
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]

  # In shift too the read and write ports are driven by the same top
  # registers and logic as in the functional mode, which are credited with
  # the same hold time. A credit of 0 would need hold buffers at the macro
  # pins, whose clock comes late, where functional setup leaves no room.
  set_input_delay {*}$outside -min 60 $read_ports
  set_input_delay {*}$outside -min 60 $write_ports
} else {
  # read port, sampled by the macros at edge 2
  # The grant is computed in cycle 2 from the collector state registered at
  # edge 1 and reaches the slice late. The slice keeps 220 ps: 30 ps of
  # uncertainty, the read gate's enable setup or the derated macro setup,
  # and the buffers and wire over at most two macros, with the hold
  # buffers that the later macro clock needs, less the time by which the
  # macro clocks come after the registers' mean. For hold the top is
  # credited with its register and the arbiter's priority and address
  # select, at least four gates (60 ps at the fast corner).
  set_input_delay {*}$outside -max 650 $read_ports
  set_input_delay {*}$outside -min 60 $read_ports

  # write port, sampled by the macros at edge 1
  # A top register (edge 0) feeds the 8:1 remap to physical slices and the
  # wires across the top; 450 ps leaves the slice 420 ps with the later
  # macro clock. For hold the top is credited with its register, the remap
  # select and the drivers into the slice: at least 60 ps at the fast
  # corner, where release 1.1's top measured 117 ps or more at every write
  # pin.
  set_input_delay {*}$outside -max 450 $write_ports
  set_input_delay {*}$outside -min 60 $write_ports

  # operand load and bank select, from top registers (edges 3 and 1)
  # A register and a broadcast to the slices take about 250 ps. op_load
  # enables the operand clock gates, whose check comes one gated subtree
  # before the registers' mean.
  set_input_delay {*}$outside -max 350 $operand_ports
  set_input_delay {*}$outside -min 20 $operand_ports

  # dispatch select, from a top register
  set_input_delay {*}$outside -max 350 $select_ports
  set_input_delay {*}$outside -min 20 $select_ports

  # dispatch load, late because it carries bnd_ready
  # bnd_ready arrives at 335 ps; the release logic and the broadcast to
  # eight slices take about 250 ps. The slice keeps 270 ps for the wire to
  # the output register's clock gate and its early clock.
  set_input_delay {*}$outside -max 600 $load_ports
  set_input_delay {*}$outside -min 20 $load_ports

  # scan inputs
  # The top's scan ports have 40% of the core period (348 ps) and a
  # feed-through to the slice; the enable fans out to every scan flop and
  # clock gate inside.
  set_input_delay {*}$outside -max 560 $scan_inputs
  set_input_delay {*}$outside -min 20 $scan_inputs

  # slice output register, loaded at edge 5
  # Outside, the top's wires to the east band, the rotation to lane order
  # (8:1 by the bundle offset) and the setup of the bundle register at
  # edge 6 took 626 ps at release 1.1's top timed at 870 ps. The slice
  # keeps 220 ps for the register's clock-to-output and the wire to the
  # east edge.
  set_output_delay {*}$outside -max 650 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs

  # scan outputs, through the top to its own scan ports (348 ps)
  # The top's wires and buffers from a slice to those ports take up to
  # 190 ps, so the slice keeps 220 ps.
  set_output_delay {*}$outside -max 650 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # The layout repairs hold for shift as well, where only the read and
  # write ports keep a credit, so the others are repaired against none.
  if {$mode eq "flow"} {
    set_input_delay {*}$outside -min 0 \
      [concat $operand_ports $select_ports $load_ports $scan_inputs]
  }
}
