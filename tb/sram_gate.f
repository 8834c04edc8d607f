rtl/pcrf_macro_clock_gate.sv
rtl/pcrf_sram_128x64.sv
macros/fakeregfile_128x64.sv
tb/pcrf_sram_gate_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
