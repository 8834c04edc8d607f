module pcrf_slice_read_gate_miter #(
  parameter int NUM_COLLECTORS = pcrf_pkg::NUM_COLLECTORS
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  input  logic [3:0]                  rd_en,
  input  logic [27:0]                 rd_addr,
  input  logic [3:0]                  wr_en,
  input  logic [6:0]                  wr_addr,
  input  logic [63:0]                 wr_data,
  input  logic [1:0]                  wr_mask,
  input  logic [3*NUM_COLLECTORS-1:0] op_load,
  input  logic [6*NUM_COLLECTORS-1:0] op_bank,
  input  logic [NUM_COLLECTORS-1:0]   disp_sel,
  input  logic                        disp_load,
  output logic                        differ
);

  logic [1:0]   design_scan_out;
  logic [1:0]   mutant_scan_out;
  logic [191:0] design_out_data;
  logic [191:0] mutant_out_data;

  pcrf_slice u_design (
    .*,
    .scan_out (design_scan_out),
    .out_data (design_out_data)
  );

  pcrf_slice_mutant u_mutant (
    .*,
    .scan_out (mutant_scan_out),
    .out_data (mutant_out_data)
  );

  assign differ = design_out_data != mutant_out_data || design_scan_out != mutant_scan_out;

endmodule
