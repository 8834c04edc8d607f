module pcrf_slice #(
  parameter int NUM_COLLECTORS = pcrf_pkg::NUM_COLLECTORS
) (
  input  logic                        clk,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                  scan_out,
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
  output logic [191:0]                out_data
);

  logic [63:0]                      write_mask;
  logic [3:0][63:0]                 macro_data;
  logic [3:0][63:0]                 read_data;
  logic [NUM_COLLECTORS-1:0][191:0] operand;
  logic [191:0]                     dispatch_data;
  logic                             out_clk;
  logic [191:0]                     out_q;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // macros
  assign write_mask = {{32{wr_mask[1]}}, {32{wr_mask[0]}}};

  pcrf_sram_128x64 u_bank0 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (rd_en[0]),
    .read_address  (rd_addr[6:0]),
    .read_data     (macro_data[0]),
    .write_enable  (wr_en[0]),
    .write_address (wr_addr),
    .write_data    (wr_data),
    .write_mask    (write_mask)
  );

  pcrf_sram_128x64 u_bank1 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (rd_en[1]),
    .read_address  (rd_addr[13:7]),
    .read_data     (macro_data[1]),
    .write_enable  (wr_en[1]),
    .write_address (wr_addr),
    .write_data    (wr_data),
    .write_mask    (write_mask)
  );

  pcrf_sram_128x64 u_bank2 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (rd_en[2]),
    .read_address  (rd_addr[20:14]),
    .read_data     (macro_data[2]),
    .write_enable  (wr_en[2]),
    .write_address (wr_addr),
    .write_data    (wr_data),
    .write_mask    (write_mask)
  );

  pcrf_sram_128x64 u_bank3 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (rd_en[3]),
    .read_address  (rd_addr[27:21]),
    .read_data     (macro_data[3]),
    .write_enable  (wr_en[3]),
    .write_address (wr_addr),
    .write_data    (wr_data),
    .write_mask    (write_mask)
  );

  // read data registers, loaded the edge after a macro read
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        read_en_q;
    logic        read_clk;
    logic [63:0] read_data_q;

    always_ff @(posedge clk) begin
      read_en_q <= rd_en[b];
    end

    pcrf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_en_q),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= macro_data[b];
    end

    assign read_data[b] = read_data_q;
  end

  // operand registers with bank select
  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_collector
    for (genvar o = 0; o < 3; o++) begin : g_operand
      logic        operand_clk;
      logic [1:0]  bank;
      logic [63:0] operand_q;

      assign bank = op_bank[6*c+2*o +: 2];

      pcrf_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (op_load[3*c+o]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        operand_q <= read_data[bank];
      end

      assign operand[c][64*o +: 64] = operand_q;
    end
  end

  // dispatch select, disp_sel is one-hot
  always_comb begin
    dispatch_data = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      dispatch_data = dispatch_data | ({192{disp_sel[c]}} & operand[c]);
    end
  end

  // slice output register
  pcrf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (disp_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= dispatch_data;
  end

  assign out_data = out_q;

endmodule
