module pcrf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // assertion is synchronised too, so no flop here takes an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = !stage2;

endmodule
