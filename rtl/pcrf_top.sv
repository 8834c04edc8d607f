module pcrf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_warp,
  input  logic [4:0]   req_src0,
  input  logic [4:0]   req_src1,
  input  logic [4:0]   req_src2,
  input  logic [15:0]  req_mask,
  input  logic [12:0]  req_tag,
  input  logic         res_valid,
  input  logic [511:0] res_data,
  input  logic [15:0]  res_mask,
  input  logic [3:0]   res_warp,
  input  logic [4:0]   res_reg,
  output logic         bnd_valid,
  input  logic         bnd_ready,
  output logic [511:0] bnd_src0,
  output logic [511:0] bnd_src1,
  output logic [511:0] bnd_src2,
  output logic [12:0]  bnd_tag,
  output logic [15:0]  bnd_mask,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  localparam int N = pcrf_pkg::NUM_COLLECTORS;
  localparam int SLICE_SCAN = pcrf_pkg::NUM_SLICES * pcrf_pkg::SLICE_CHAINS;

  logic reset;
  logic cfg_reset;

  logic        core_req;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        pack_enable;
  logic [47:0] offsets;
  logic [3:0]  conflict;
  logic [3:0]  grant_first;
  logic [3:0]  grant_second;

  logic        pop_held;
  logic        pop_released;
  logic        head_valid;
  logic        head_present;
  logic [3:0]  head_warp;
  logic [3:0]  head_match_warp;
  logic [4:0]  head_src0;
  logic [4:0]  head_src1;
  logic [4:0]  head_src2;
  logic [15:0] head_mask;
  logic [12:0] head_tag;
  logic [2:0]  head_offset;

  logic [4*N-1:0]  request;
  logic [4*N-1:0]  packing_request;
  logic [4*N-1:0]  grant;
  logic [N*N-1:0]  older;
  logic [N*N-1:0]  disjoint;
  logic [8*N-1:0]  slice_mask;
  logic [28*N-1:0] read_address;

  logic [24*N-1:0] op_load;
  logic [6*N-1:0]  op_bank;
  logic [N-1:0]    disp_sel;
  logic            disp_load;
  logic [12:0]     disp_tag;
  logic [15:0]     disp_mask;
  logic [2:0]      disp_offset;
  logic            out_free;

  logic [31:0]   rd_en;
  logic [223:0]  rd_addr;
  logic [31:0]   wr_en;
  logic [6:0]    wr_addr;
  logic [511:0]  wr_data;
  logic [15:0]   wr_mask;
  logic [1535:0] slice_data;
  logic [SLICE_SCAN-1:0] slice_scan_out;

  // the top's own chains 16 to 20 are stitched after synthesis
  assign scan_out = pcrf_pkg::NUM_CHAINS'(slice_scan_out);

  // resets
  pcrf_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  pcrf_reset_sync u_cfg_rst_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .reset (cfg_reset)
  );

  // control registers
  pcrf_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_reset      (cfg_reset),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .core_req       (core_req),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack_async (core_ack),
    .core_rdata     (core_rdata)
  );

  pcrf_csr u_csr (
    .clk            (clk),
    .reset          (reset),
    .core_req_async (core_req),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .pack_enable    (pack_enable),
    .offsets        (offsets),
    .conflict       (conflict),
    .grant_first    (grant_first),
    .grant_second   (grant_second)
  );

  // requests
  pcrf_req_queue u_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_warp        (req_warp),
    .req_src0        (req_src0),
    .req_src1        (req_src1),
    .req_src2        (req_src2),
    .req_mask        (req_mask),
    .req_tag         (req_tag),
    .offsets         (offsets),
    .out_free        (out_free),
    .pop_held        (pop_held),
    .pop_released    (pop_released),
    .head_valid      (head_valid),
    .head_present    (head_present),
    .head_warp       (head_warp),
    .head_match_warp (head_match_warp),
    .head_src0       (head_src0),
    .head_src1       (head_src1),
    .head_src2       (head_src2),
    .head_mask       (head_mask),
    .head_tag        (head_tag),
    .head_offset     (head_offset)
  );

  pcrf_collector_ctrl u_collectors (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_present    (head_present),
    .head_warp       (head_warp),
    .head_match_warp (head_match_warp),
    .head_src0       (head_src0),
    .head_src1       (head_src1),
    .head_src2       (head_src2),
    .head_mask       (head_mask),
    .head_tag        (head_tag),
    .head_offset     (head_offset),
    .pop_held        (pop_held),
    .pop_released    (pop_released),
    .out_free        (out_free),
    .grant           (grant),
    .request         (request),
    .packing_request (packing_request),
    .older           (older),
    .disjoint        (disjoint),
    .slice_mask      (slice_mask),
    .read_address    (read_address),
    .op_load         (op_load),
    .op_bank         (op_bank),
    .disp_sel        (disp_sel),
    .disp_load       (disp_load),
    .disp_tag        (disp_tag),
    .disp_mask       (disp_mask),
    .disp_offset     (disp_offset),
    .conflict        (conflict)
  );

  pcrf_arbiter u_arbiter (
    .pack_enable     (pack_enable),
    .request         (request),
    .packing_request (packing_request),
    .older           (older),
    .disjoint        (disjoint),
    .slice_mask      (slice_mask),
    .read_address    (read_address),
    .grant           (grant),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .grant_first     (grant_first),
    .grant_second    (grant_second)
  );

  // results
  pcrf_writeback u_writeback (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_mask  (res_mask),
    .res_warp  (res_warp),
    .res_reg   (res_reg),
    .offsets   (offsets),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   (wr_mask)
  );

  // bundles
  pcrf_bundle_out u_bundle_out (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .disp_load   (disp_load),
    .disp_tag    (disp_tag),
    .disp_mask   (disp_mask),
    .disp_offset (disp_offset),
    .slice_data  (slice_data),
    .bnd_ready   (bnd_ready),
    .out_free    (out_free),
    .bnd_valid   (bnd_valid),
    .bnd_src0    (bnd_src0),
    .bnd_src1    (bnd_src1),
    .bnd_src2    (bnd_src2),
    .bnd_tag     (bnd_tag),
    .bnd_mask    (bnd_mask)
  );

  // physical slices
  pcrf_slice u_slice0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (slice_scan_out[1:0]),
    .rd_en     (rd_en[3:0]),
    .rd_addr   (rd_addr[27:0]),
    .wr_en     (wr_en[3:0]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[63:0]),
    .wr_mask   (wr_mask[1:0]),
    .op_load   (op_load[0 +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[191:0])
  );

  pcrf_slice u_slice1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (slice_scan_out[3:2]),
    .rd_en     (rd_en[7:4]),
    .rd_addr   (rd_addr[55:28]),
    .wr_en     (wr_en[7:4]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[127:64]),
    .wr_mask   (wr_mask[3:2]),
    .op_load   (op_load[3*N +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[383:192])
  );

  pcrf_slice u_slice2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (slice_scan_out[5:4]),
    .rd_en     (rd_en[11:8]),
    .rd_addr   (rd_addr[83:56]),
    .wr_en     (wr_en[11:8]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[191:128]),
    .wr_mask   (wr_mask[5:4]),
    .op_load   (op_load[6*N +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[575:384])
  );

  pcrf_slice u_slice3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (slice_scan_out[7:6]),
    .rd_en     (rd_en[15:12]),
    .rd_addr   (rd_addr[111:84]),
    .wr_en     (wr_en[15:12]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[255:192]),
    .wr_mask   (wr_mask[7:6]),
    .op_load   (op_load[9*N +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[767:576])
  );

  pcrf_slice u_slice4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (slice_scan_out[9:8]),
    .rd_en     (rd_en[19:16]),
    .rd_addr   (rd_addr[139:112]),
    .wr_en     (wr_en[19:16]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[319:256]),
    .wr_mask   (wr_mask[9:8]),
    .op_load   (op_load[12*N +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[959:768])
  );

  pcrf_slice u_slice5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (slice_scan_out[11:10]),
    .rd_en     (rd_en[23:20]),
    .rd_addr   (rd_addr[167:140]),
    .wr_en     (wr_en[23:20]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[383:320]),
    .wr_mask   (wr_mask[11:10]),
    .op_load   (op_load[15*N +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[1151:960])
  );

  pcrf_slice u_slice6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (slice_scan_out[13:12]),
    .rd_en     (rd_en[27:24]),
    .rd_addr   (rd_addr[195:168]),
    .wr_en     (wr_en[27:24]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[447:384]),
    .wr_mask   (wr_mask[13:12]),
    .op_load   (op_load[18*N +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[1343:1152])
  );

  pcrf_slice u_slice7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (slice_scan_out[15:14]),
    .rd_en     (rd_en[31:28]),
    .rd_addr   (rd_addr[223:196]),
    .wr_en     (wr_en[31:28]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data[511:448]),
    .wr_mask   (wr_mask[15:14]),
    .op_load   (op_load[21*N +: 3*N]),
    .op_bank   (op_bank),
    .disp_sel  (disp_sel),
    .disp_load (disp_load),
    .out_data  (slice_data[1535:1344])
  );

endmodule
