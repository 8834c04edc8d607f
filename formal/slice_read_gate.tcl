yosys read_slang --top pcrf_slice_read_gate_miter rtl/pcrf_pkg.sv formal/icg_model.sv rtl/pcrf_clock_gate.sv rtl/pcrf_macro_clock_gate.sv \
  macros/fakeregfile_128x64.sv rtl/pcrf_sram_128x64.sv rtl/pcrf_slice.sv $::env(MUTANT) formal/slice_read_gate_miter.sv
yosys read_verilog -sv formal/slice_read_gate_clock.v
yosys hierarchy -check -top pcrf_slice_read_gate_clock
yosys proc
yosys flatten

# macros as flops, then every clock, gated or not, as logic on the proof's own step
yosys memory -nomap
yosys memory_map
yosys clk2fflogic

# every register starts at zero, the inputs stay free
yosys setundef -undriven -zero
yosys setundef -zero -init
yosys techmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $::env(AIGER)
