module pcrf_writeback (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [511:0] res_data,
  input  logic [15:0]  res_mask,
  input  logic [3:0]   res_warp,
  input  logic [4:0]   res_reg,
  input  logic [47:0]  offsets,
  output logic [31:0]  wr_en,
  output logic [6:0]   wr_addr,
  output logic [511:0] wr_data,
  output logic [15:0]  wr_mask
);

  logic         valid_q;
  logic         result_clk;
  logic [511:0] data_q;
  logic [15:0]  mask_q;
  logic [3:0]   warp_q;
  logic [4:0]   register_q;
  logic [2:0]   offset_q;

  // result register
  always_ff @(posedge clk) begin
    valid_q <= res_valid & !reset;
  end

  pcrf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // the offset in force at the beat's own edge travels with it
  always_ff @(posedge result_clk) begin
    data_q     <= res_data;
    mask_q     <= res_mask;
    warp_q     <= res_warp;
    register_q <= res_reg;
    offset_q   <= offsets[3*res_warp +: 3];
  end

  assign wr_addr = {warp_q, register_q[4:2]};

  // inverse remap to physical slices
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [2:0] pair;
    logic [1:0] pair_mask;

    assign pair      = 3'(s) - offset_q;
    assign pair_mask = mask_q[2*pair +: 2];

    assign wr_data[64*s +: 64] = data_q[64*pair +: 64];
    assign wr_mask[2*s +: 2]   = pair_mask;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign wr_en[4*s+b] = valid_q & (register_q[1:0] == 2'(b)) & (|pair_mask);
    end
  end

endmodule
