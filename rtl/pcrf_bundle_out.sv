module pcrf_bundle_out (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          disp_load,
  input  logic [12:0]   disp_tag,
  input  logic [15:0]   disp_mask,
  input  logic [2:0]    disp_offset,
  input  logic [1535:0] slice_data,
  input  logic          bnd_ready,
  output logic          out_free,
  output logic          bnd_valid,
  output logic [511:0]  bnd_src0,
  output logic [511:0]  bnd_src1,
  output logic [511:0]  bnd_src2,
  output logic [12:0]   bnd_tag,
  output logic [15:0]   bnd_mask
);

  logic                  dispatch_valid_q;
  logic                  dispatch_clk;
  logic [12:0]           dispatch_tag_q;
  logic [15:0]           dispatch_mask_q;
  logic [2:0]            dispatch_offset_q;
  logic                  advance;
  logic [2:0][511:0]     lane_data;
  logic                  bundle_valid_q;
  logic                  bundle_clk;
  logic [12:0]           bundle_tag_q;
  logic [15:0]           bundle_mask_q;
  logic [2:0][511:0]     source_q;

  assign advance  = dispatch_valid_q & (!bundle_valid_q | bnd_ready);
  assign out_free = !dispatch_valid_q | !bundle_valid_q | bnd_ready;

  // dispatch stage, beside the slice output registers
  always_ff @(posedge clk) begin
    dispatch_valid_q <= !reset & (disp_load | (dispatch_valid_q & !advance));
  end

  pcrf_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (disp_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_tag_q    <= disp_tag;
    dispatch_mask_q   <= disp_mask;
    dispatch_offset_q <= disp_offset;
  end

  // rotation to lane order
  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic [2:0] slice;

    assign slice = 3'(p) + dispatch_offset_q;

    for (genvar o = 0; o < 3; o++) begin : g_operand
      assign lane_data[o][64*p +: 64] = slice_data[192*slice + 64*o +: 64];
    end
  end

  // bundle register
  always_ff @(posedge clk) begin
    bundle_valid_q <= !reset & (advance | (bundle_valid_q & !bnd_ready));
  end

  pcrf_clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    bundle_tag_q  <= dispatch_tag_q;
    bundle_mask_q <= dispatch_mask_q;
    source_q      <= lane_data;
  end

  assign bnd_valid = bundle_valid_q & !reset;
  assign bnd_tag   = bundle_tag_q;
  assign bnd_mask  = bundle_mask_q;
  assign bnd_src0  = source_q[0];
  assign bnd_src1  = source_q[1];
  assign bnd_src2  = source_q[2];

endmodule
