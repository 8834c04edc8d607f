module pcrf_slice_read_gate_clock (
  input         scan_en,
  input  [1:0]  scan_in,
  input  [3:0]  rd_en,
  input  [27:0] rd_addr,
  input  [3:0]  wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data,
  input  [1:0]  wr_mask,
  input  [23:0] op_load,
  input  [47:0] op_bank,
  input  [7:0]  disp_sel,
  input         disp_load,
  output        differ
);

  // clk toggles at every step of the proof, every other input may change at any step
  (* gclk *) wire step;
  reg clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  pcrf_slice_read_gate_miter u_miter (
    .clk (clk),
    .*
  );

endmodule
