`timescale 1ns/1ps

module xcheck_tb;

  localparam real HALF_NS = 0.476;
  localparam real CFG_HALF_NS = 2.0;
  localparam real STROBE_NS = 0.010;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n;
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
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  pcrf_top dut (.*);

  int edge_number = 0;
  int cfg_edge = 0;
  int core_from = 1 << 30;
  int cfg_from = 1 << 30;
  int core_reset_from = 1;
  int core_reset_to = 6;
  int cfg_reset_from = 1;
  int cfg_reset_to = 5;
  int accepted = 0;
  int taken = 0;
  int accesses = 0;
  int failures = 0;
  bit reading = 0;
  bit request_taken = 0;
  bit [31:0] lfsr = 32'h1d87_2b41;

  function automatic bit [31:0] draw();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  function automatic void flag(string what);
    failures++;
    if (failures <= 10) $display("XCHECK FAIL edge %0d (cfg edge %0d): %s", edge_number, cfg_edge, what);
  endfunction

  // clk side, sampled just before each rising edge
  always begin
    #(HALF_NS - STROBE_NS);
    if (edge_number + 1 >= core_from) begin
      if ($isunknown(req_ready)) flag("req_ready is unknown");
      if ($isunknown(bnd_valid)) flag("bnd_valid is unknown");
      if (bnd_valid === 1'b1 && $isunknown({bnd_tag, bnd_mask}))
        flag($sformatf("bnd_tag %h, bnd_mask %h with bnd_valid high", bnd_tag, bnd_mask));
    end
    request_taken = req_valid === 1'b1 && req_ready === 1'b1;
    if (request_taken) accepted++;
    if (bnd_valid === 1'b1 && bnd_ready === 1'b1) taken++;
    #(STROBE_NS);
    clk = 1;
    edge_number++;
    #(HALF_NS);
    clk = 0;
    rst_n = !(edge_number + 1 >= core_reset_from && edge_number + 1 < core_reset_to);
  end

  // cfg_clk side, off the clk edges
  initial begin
    #(1.313);
    forever begin
      #(CFG_HALF_NS - STROBE_NS);
      if (cfg_edge + 1 >= cfg_from) begin
        if ($isunknown(cfg_ack)) flag("cfg_ack is unknown");
        if (cfg_ack === 1'b1 && reading && $isunknown(cfg_rdata)) flag($sformatf("cfg_rdata %h after a read", cfg_rdata));
      end
      #(STROBE_NS);
      cfg_clk = 1;
      cfg_edge++;
      #(CFG_HALF_NS);
      cfg_clk = 0;
      cfg_rst_n = !(cfg_edge + 1 >= cfg_reset_from && cfg_edge + 1 < cfg_reset_to);
    end
  end

  // both resets act two edges after they are first sampled low
  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    core_from = core_reset_from + 2;
    cfg_from = cfg_reset_from + 2;
  end

  // requests, result beats and back-pressure, driven after each falling edge
  initial begin
    req_valid = 0;
    res_valid = 0;
    bnd_ready = 0;
    {req_warp, req_src0, req_src1, req_src2, req_mask, req_tag} = '0;
    {res_data, res_mask, res_warp, res_reg} = '0;
    wait (edge_number == core_reset_to + 2);
    while (edge_number < 700) begin
      bit [31:0] random;
      random = draw();
      @(negedge clk);
      if (request_taken) req_valid = 0;
      if (!req_valid && random[0]) begin
        req_valid = 1;
        req_warp = random[4:1];
        req_src0 = random[9:5];
        req_src1 = random[13:9];
        req_src2 = random[18:14];
        case (random[21:19])
          0: req_mask = 16'h0000;
          1: req_mask = 16'h00ff;
          2: req_mask = 16'hff00;
          3: req_mask = 16'h0001 << random[25:22];
          default: req_mask = 16'hffff;
        endcase
        req_tag = 13'(draw());
      end
      res_valid = random[26];
      res_warp = random[30:27];
      res_reg = 5'(draw());
      res_mask = random[31] ? 16'hffff : 16'(draw());
      res_data = {16{draw()}};

      // bnd_ready low for a stretch after each reset, then mostly high
      bnd_ready = (edge_number > 80 && edge_number < 300) || edge_number > 420 ? draw() % 4 != 0 : 0;
    end
    req_valid = 0;
    res_valid = 0;
    bnd_ready = 1;
  end

  // control accesses, four-phase on cfg_clk
  task automatic access(bit write, bit [7:0] address, bit [31:0] data);
    @(negedge cfg_clk);
    reading = !write;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    while (cfg_ack !== 1'b1) @(negedge cfg_clk);
    cfg_req = 0;
    while (cfg_ack !== 1'b0) @(negedge cfg_clk);
    accesses++;
  endtask

  initial begin
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    wait (cfg_edge >= cfg_reset_to + 2 && edge_number > core_reset_to + 2);
    access(0, 8'h24, 0);
    access(1, 8'h00, 1);
    for (int w = 0; w < 16; w++) access(1, 8'h10 + 8'(w), w);
    access(0, 8'h00, 0);
    access(0, 8'h01, 0);

    // idle across the control reset, resuming once the core side has cleared
    while (cfg_edge < 46) access(0, 8'h20 + 8'(draw() % 6), 0);
    wait (cfg_edge >= 72);
    while (edge_number < 650) begin
      access(0, 8'h20 + 8'(draw() % 6), 0);
      access(1, 8'h10 + 8'(draw() % 16), draw());
    end
  end

  // a core reset in traffic under back-pressure, then a control reset
  initial begin
    wait (edge_number == 340);
    core_reset_from = 350;
    core_reset_to = 354;
    wait (cfg_edge >= 62);
    cfg_reset_from = 64;
    cfg_reset_to = 67;
  end

  initial begin
    wait (edge_number == 760);
    $display("edges %0d, requests %0d, bundles %0d, control accesses %0d", edge_number, accepted, taken, accesses);
    if (accepted < 50 || taken < 50 || accesses < 15) flag("too little traffic to judge");
    if (failures == 0) $display("XCHECK PASS");
    $finish;
  end

endmodule
