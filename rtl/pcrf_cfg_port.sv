module pcrf_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        core_req,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack_async,
  input  logic [31:0] core_rdata
);

  logic        core_ack;
  logic        start;
  logic        done;
  logic        request_q;
  logic        ack_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;

  pcrf_sync u_ack_sync (
    .clk      (cfg_clk),
    .async_in (core_ack_async),
    .sync_out (core_ack)
  );

  // idle until the core has dropped the acknowledge of the previous access
  assign start = !request_q & cfg_req & !core_ack;
  assign done  = request_q & !ack_q & core_ack;

  // handshake state
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (done) begin
      ack_q <= 1'b1;
    end else if (ack_q && !cfg_req) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end
  end

  // access held stable for the core
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (done) begin
      rdata_q <= core_rdata;
    end
  end

  assign core_req   = request_q;
  assign hold_write = write_q;
  assign hold_addr  = addr_q;
  assign hold_wdata = wdata_q;
  assign cfg_ack    = ack_q & !cfg_reset;
  assign cfg_rdata  = rdata_q;

endmodule
