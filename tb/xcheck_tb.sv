`timescale 1ns/1ps

module xcheck_tb;

  localparam real HALF_NS = 0.476;
  localparam real CFG_HALF_NS = 2.0;
  localparam real STROBE_NS = 0.010;

  // design ports, with the clocks low and scan idle from the start
  `include "pcrf_top_ports.svh"
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  pcrf_top dut (.*);
  xcheck_powerup powerup ();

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
    if (!powerup.done) flag($sformatf("power-up: %0d of %0d registers read", powerup.reads, powerup.ADDRESSES));
    failures += powerup.failures;
    if (failures == 0) $display("XCHECK PASS");
    $finish;
  end

endmodule

// A second block powered up with both resets at their minimum lengths, the core reset released first, and
// every register read before any write.
module xcheck_powerup;

  localparam real HALF_NS = 0.435;
  localparam real CFG_HALF_NS = 2.0;
  localparam real CFG_PHASE_NS = 2.701;
  localparam int ADDRESSES = 25;
  localparam int ACK_LIMIT = 100;

  `include "pcrf_top_ports.svh"

  pcrf_top dut (.*);

  int edge_number = 0;
  int cfg_edge = 0;
  int reads = 0;
  int failures = 0;
  bit done = 0;

  function automatic void flag(string what);
    failures++;
    if (failures <= 10) $display("XCHECK FAIL power-up, edge %0d (cfg edge %0d): %s", edge_number, cfg_edge, what);
  endfunction

  // clocks and resets from time 0
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    forever begin
      #(HALF_NS);
      clk = 1;
      edge_number++;
      #(HALF_NS);
      clk = 0;
      if (edge_number == 3) rst_n = 1'b1;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    cfg_rst_n = 1'b0;
    #(CFG_PHASE_NS - CFG_HALF_NS);
    forever begin
      #(CFG_HALF_NS);
      cfg_clk = 1;
      cfg_edge++;
      #(CFG_HALF_NS);
      cfg_clk = 0;
      if (cfg_edge == 3) cfg_rst_n = 1'b1;
    end
  end

  // the core side idle
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    res_valid = 1'b0;
    bnd_ready = 1'b1;
    {req_warp, req_src0, req_src1, req_src2, req_mask, req_tag} = '0;
    {res_data, res_mask, res_warp, res_reg} = '0;
  end

  // An unknown write strobe in the core writes nothing in simulation, where an if on an unknown condition takes
  // its else branch, so the registers would still read their reset values; the strobe itself is flagged.
  always @(posedge clk)
    if (edge_number >= 6 && !done && $isunknown({dut.u_csr.access, dut.u_csr.write}))
      flag($sformatf("the core's access %b, write %b at edge %0d, after the core reset", dut.u_csr.access, dut.u_csr.write,
                     edge_number));

  function automatic bit [7:0] address_of(int n);
    if (n < 3) return 8'(n);
    if (n < 19) return 8'h10 + 8'(n - 3);
    return 8'h20 + 8'(n - 19);
  endfunction

  // 0x02 reads 0 on the block as frozen
  function automatic bit [31:0] reset_value(bit [7:0] address);
    case (address)
      8'h00: return 1;
      8'h01: return pcrf_pkg::NUM_COLLECTORS;
      8'h02: return 0;
      default: return 0;
    endcase
  endfunction

  // reads, the first at edge E+2 of the control reset
  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    wait (cfg_edge == 5);
    for (int n = 0; n < ADDRESSES; n++) begin
      bit [7:0] address;
      int waited;
      address = address_of(n);
      waited = 0;
      @(negedge cfg_clk);
      cfg_addr = address;
      cfg_req = 1'b1;
      while (cfg_ack !== 1'b1 && waited < ACK_LIMIT) begin
        if ($isunknown(cfg_ack)) flag($sformatf("cfg_ack unknown during the read of %h", address));
        @(negedge cfg_clk);
        waited++;
      end
      if (cfg_ack !== 1'b1) begin
        flag($sformatf("no acknowledge of the read of %h", address));
        break;
      end
      if ($isunknown(cfg_rdata)) flag($sformatf("address %h reads %h, unknown", address, cfg_rdata));
      else if (cfg_rdata !== reset_value(address))
        flag($sformatf("address %h reads %h, the reset value is %h", address, cfg_rdata, reset_value(address)));
      reads++;
      cfg_req = 1'b0;
      while (cfg_ack !== 1'b0 && waited < ACK_LIMIT) begin
        @(negedge cfg_clk);
        waited++;
      end
    end
    $display("XCHECK power-up: %0d registers read by edge %0d, %0d wrong or unknown", reads, edge_number, failures);
    done = reads == ADDRESSES;
  end

endmodule
