+incdir+tb
rtl/pcrf_pkg.sv
rtl/pcrf_sync.sv
rtl/pcrf_reset_sync.sv
rtl/pcrf_clock_gate.sv
rtl/pcrf_macro_clock_gate.sv
rtl/pcrf_sram_128x64.sv
rtl/pcrf_slice.sv
rtl/pcrf_writeback.sv
rtl/pcrf_bundle_out.sv
rtl/pcrf_req_queue.sv
rtl/pcrf_collector_ctrl.sv
rtl/pcrf_arbiter.sv
rtl/pcrf_csr.sv
rtl/pcrf_cfg_port.sv
rtl/pcrf_top.sv
macros/fakeregfile_128x64.sv
model/pcrf_model.sv
tb/pcrf_tb_pkg.sv
tb/pcrf_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
