// Ports of pcrf_top as signals of a bench, one declaration for every bench
// that connects the top by name (pcrf_top dut (.*)). Inputs are variables,
// outputs are nets; a bench gives the inputs their first values.
logic clk;
logic rst_n;
logic cfg_clk;
logic cfg_rst_n;
logic req_valid;
wire req_ready;
logic [3:0] req_warp;
logic [4:0] req_src0;
logic [4:0] req_src1;
logic [4:0] req_src2;
logic [15:0] req_mask;
logic [12:0] req_tag;
logic res_valid;
logic [511:0] res_data;
logic [15:0] res_mask;
logic [3:0] res_warp;
logic [4:0] res_reg;
wire bnd_valid;
logic bnd_ready;
wire [511:0] bnd_src0;
wire [511:0] bnd_src1;
wire [511:0] bnd_src2;
wire [12:0] bnd_tag;
wire [15:0] bnd_mask;
logic cfg_req;
wire cfg_ack;
logic cfg_write;
logic [7:0] cfg_addr;
logic [31:0] cfg_wdata;
wire [31:0] cfg_rdata;
logic scan_en;
logic [20:0] scan_in;
wire [20:0] scan_out;
