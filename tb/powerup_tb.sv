`timescale 1ns/1ps

module powerup_tb;

  import pcrf_tb_pkg::random_source;

  localparam real HALF_NS = 0.435;
  localparam real CFG_HALF_NS = 2.0;
  localparam int POWER_UPS = 120;
  localparam int CORE_RESET_EDGES = 3;
  localparam int ADDRESSES = 25;
  localparam int ACK_LIMIT = 100;
  localparam int HOLD_OFF_EDGES = 16;
  localparam real WATCHDOG_NS = 400000.0;

  `include "pcrf_top_ports.svh"

  pcrf_top dut (.*);

  random_source stimulus;
  random_source noise;
  int seed;
  int age_limit_reset;
  int failures = 0;
  string first_failure = "";
  int power_up = 0;
  string situation = "first power-up";
  int forced_writes = 0;
  int reads = 0;
  longint core_edges = 0;

  // clocks and resets of one power-up
  bit powered = 0;
  bit core_running = 0;
  bit cfg_running = 0;
  real cfg_phase_ns;
  int core_edge = 0;
  int cfg_edge = 0;
  int cfg_reset_edges;
  bit requested = 0;

  function automatic void flag(string why);
    string line = $sformatf("power-up %0d (%s), clk edge %0d, cfg_clk edge %0d: %s", power_up, situation, core_edge, cfg_edge, why);
    failures++;
    if (failures == 1) first_failure = line;
    if (failures <= 10) $display("%s", line);
  endfunction

  always begin : core_clock
    wait (powered);
    core_running = 1;
    #(HALF_NS);
    while (powered) begin
      core_edge++;
      core_edges++;
      clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
      #(HALF_NS);
    end
    core_running = 0;
  end

  always begin : control_clock
    wait (powered);
    cfg_running = 1;
    #(cfg_phase_ns);
    while (powered) begin
      cfg_edge++;
      cfg_clk = 1'b1;
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_NS);
    end
    cfg_running = 0;
  end

  // Edges 1 to 3 sample rst_n low, so A is edge 1 and E edge 4, and req_ready and bnd_valid are low from just
  // after edge A+1 to just after edge E+1. No request is sent, so bnd_valid stays low after that.
  always @(negedge clk) begin
    if (core_edge >= 2 && core_edge <= CORE_RESET_EDGES + 1 && (req_ready !== 1'b0 || bnd_valid !== 1'b0))
      flag($sformatf("req_ready %b, bnd_valid %b while the core reset is active", req_ready, bnd_valid));
    if (core_edge >= CORE_RESET_EDGES + 2 && (req_ready !== 1'b1 || bnd_valid !== 1'b0))
      flag($sformatf("req_ready %b, bnd_valid %b after the core reset, with no request sent", req_ready, bnd_valid));
    if (core_edge == CORE_RESET_EDGES) rst_n = 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_edge >= 2 && !requested && cfg_ack !== 1'b0) flag($sformatf("cfg_ack %b before any access", cfg_ack));
    if (cfg_edge == cfg_reset_edges) begin
      if (rst_n !== 1'b1) flag("bench: cfg_rst_n released before rst_n");
      cfg_rst_n = 1'b1;
    end
    if (!cfg_req) {cfg_write, cfg_addr, cfg_wdata} = 41'(noise.next());
  end

  // the specification's ordering of the two resets at power-up, which the stimulus must keep
  always @(posedge clk)
    if (powered && core_edge == CORE_RESET_EDGES + 1 + HOLD_OFF_EDGES && cfg_edge < 3)
      flag($sformatf("bench: the control reset acts after the 16th clk edge after the core reset, cfg_clk phase %0.3f ns",
                     cfg_phase_ns));

  // values for the flops, static since a force reads them until its release
  bit power_forced;
  bit [63:0] power_draw;
  bit [63:0] power_more;
  bit [127:0] power_offsets;
  bit [7:0] power_address;
  bit [31:0] power_data;

  // Power-up leaves every flop at random. The handshake flops of both sides, the reset synchronisers and the
  // registers are given random values here; the simulator's own start values, or those of the last power-up,
  // cover the rest.
  function automatic void power_state(bit forced_write, bit [7:0] address, bit [31:0] data);
    power_forced = forced_write;
    power_draw = stimulus.next();
    power_more = stimulus.next();
    power_offsets = {stimulus.next(), stimulus.next()};
    power_address = address;
    power_data = data;
    force dut.u_rst_sync.stage1 = power_forced ? 1'b0 : power_draw[0];
    force dut.u_rst_sync.stage2 = power_forced ? 1'b0 : power_draw[1];
    force dut.u_cfg_rst_sync.stage1 = power_draw[2];
    force dut.u_cfg_rst_sync.stage2 = power_draw[3];
    force dut.u_cfg_port.request_q = power_forced ? 1'b1 : power_draw[4];
    force dut.u_cfg_port.ack_q = power_forced ? 1'b0 : power_draw[5];
    force dut.u_cfg_port.write_q = power_forced ? 1'b1 : power_draw[6];
    force dut.u_cfg_port.addr_q = power_forced ? power_address : power_draw[7] ? power_address : power_draw[15:8];
    force dut.u_cfg_port.wdata_q = power_forced ? power_data : power_more[31:0];
    force dut.u_cfg_port.rdata_q = power_more[63:32];
    force dut.u_cfg_port.u_ack_sync.stage1 = power_draw[16];
    force dut.u_cfg_port.u_ack_sync.stage2 = power_draw[17];
    force dut.u_csr.u_request_sync.stage1 = power_forced ? 1'b1 : power_draw[18];
    force dut.u_csr.u_request_sync.stage2 = power_forced ? 1'b1 : power_draw[19];
    force dut.u_csr.ack_q = power_forced ? 1'b0 : power_draw[20];
    force dut.u_csr.pack_enable_q = power_draw[21];
    force dut.u_csr.offset_q = power_offsets[47:0];
    release dut.u_rst_sync.stage1;
    release dut.u_rst_sync.stage2;
    release dut.u_cfg_rst_sync.stage1;
    release dut.u_cfg_rst_sync.stage2;
    release dut.u_cfg_port.request_q;
    release dut.u_cfg_port.ack_q;
    release dut.u_cfg_port.write_q;
    release dut.u_cfg_port.addr_q;
    release dut.u_cfg_port.wdata_q;
    release dut.u_cfg_port.rdata_q;
    release dut.u_cfg_port.u_ack_sync.stage1;
    release dut.u_cfg_port.u_ack_sync.stage2;
    release dut.u_csr.u_request_sync.stage1;
    release dut.u_csr.u_request_sync.stage2;
    release dut.u_csr.ack_q;
    release dut.u_csr.pack_enable_q;
    release dut.u_csr.offset_q;
  endfunction

  // a write that leaves a register off its reset value
  function automatic void power_access(int choice, output bit [7:0] address, output bit [31:0] data, output string name);
    case (choice % 3)
      0: begin
        address = 8'h00;
        data = stimulus.word() & ~32'h1;
        name = "CTRL";
      end
      1: begin
        address = 8'h10 + 8'(stimulus.below(16));
        data = stimulus.word() | 32'(1 + stimulus.below(7));
        name = "OFFSET";
      end
      default: begin
        address = 8'h02;
        data = 32'h3;
        name = "AGE_LIMIT";
      end
    endcase
  endfunction

  function automatic bit [7:0] address_of(int n);
    if (n < 3) return 8'(n);
    if (n < 19) return 8'h10 + 8'(n - 3);
    return 8'h20 + 8'(n - 19);
  endfunction

  function automatic bit [31:0] reset_value(bit [7:0] address);
    case (address)
      8'h00: return 1;
      8'h01: return pcrf_pkg::NUM_COLLECTORS;
      8'h02: return 32'(age_limit_reset);
      default: return 0;
    endcase
  endfunction

  // from a falling edge of cfg_clk to the one at which cfg_ack is seen low again
  task automatic read(bit [7:0] address, output logic [31:0] value, output bit acknowledged);
    int waited = 0;
    requested = 1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_wdata = stimulus.word();
    do begin
      @(negedge cfg_clk);
      waited++;
      if ($isunknown(cfg_ack)) flag($sformatf("cfg_ack unknown during the read of %h", address));
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    acknowledged = cfg_ack === 1'b1;
    value = cfg_rdata;
    cfg_req = 1'b0;
    if (!acknowledged) begin
      flag($sformatf("no acknowledge of the read of %h in %0d cfg_clk cycles", address, ACK_LIMIT));
      return;
    end
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b1 && cfg_rdata !== value)
        flag($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", value, cfg_rdata));
    end while (cfg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (cfg_ack !== 1'b0) flag($sformatf("cfg_ack %b for %0d cfg_clk cycles after cfg_req fell", cfg_ack, ACK_LIMIT));
  endtask

  // every register against its reset value, before any write
  task automatic expect_reset_values();
    for (int n = 0; n < ADDRESSES; n++) begin
      bit [7:0] address = address_of(n);
      logic [31:0] value;
      bit acknowledged;
      read(address, value, acknowledged);
      if (!acknowledged) return;
      reads++;
      if (value !== reset_value(address))
        flag($sformatf("address %h reads %h, the reset value is %h", address, value, reset_value(address)));
    end
  endtask

  // Both clocks stop, the flops take a random state, and both clocks start again with both resets low. The first
  // access is raised to be taken at edge E+2 of the control reset, the earliest that the specification allows.
  task automatic power_cycle(int n);
    bit forced = n % 4 == 0;
    bit [7:0] address;
    bit [31:0] data;
    string name;
    int phase_ps;

    powered = 0;
    wait (!core_running && !cfg_running);
    power_up = n;
    power_access(n / 4, address, data, name);
    power_state(forced, address, data);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    requested = 0;
    core_edge = 0;
    cfg_edge = 0;
    cfg_reset_edges = 3 + int'(stimulus.below(3));

    // the cfg_clk edges stay off the clk edges, which fall on multiples of 5 ps
    do phase_ps = 1 + int'(stimulus.below(3999)); while (phase_ps % 5 == 0);
    cfg_phase_ns = phase_ps / 1000.0;
    situation = $sformatf("%s, cfg_clk phase %0.3f ns, cfg_rst_n low %0d edges", forced ? $sformatf("forced write of %s", name) :
                          "random state", cfg_phase_ns, cfg_reset_edges);
    if (forced) forced_writes++;
    powered = 1;

    wait (cfg_edge == cfg_reset_edges + 2);
    @(negedge cfg_clk);
    expect_reset_values();
  endtask

  task automatic verdict();
    $display("power-ups %0d, %0d with a forced write, %0d registers read, %0d clk edges", power_up + 1, forced_writes, reads, core_edges);
    if (reads != POWER_UPS * ADDRESSES && failures == 0) flag($sformatf("%0d of %0d reads done", reads, POWER_UPS * ADDRESSES));
    if (failures == 0) begin
      $display("POWERUP PASS");
    end else begin
      $error("%0d checks failed", failures);
      $display("POWERUP FAIL %0d checks failed, the first: %s", failures, first_failure);
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    flag($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    verdict();
  end

  initial begin : main
    clk = 1'b0;
    cfg_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    res_valid = 1'b0;
    bnd_ready = 1'b1;
    {req_warp, req_src0, req_src1, req_src2, req_mask, req_tag} = '0;
    {res_data, res_mask, res_warp, res_reg} = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus = new(64'(seed) * 64'h1_0000_0001 + 64'h7077);
    noise = new(64'(seed) + 64'h5555);
    if (!$value$plusargs("age_limit_reset=%d", age_limit_reset)) begin
      flag("no +age_limit_reset=N to give the reset value of AGE_LIMIT");
      verdict();
    end

    for (int n = 0; n < POWER_UPS; n++) power_cycle(n);
    powered = 0;
    verdict();
  end

endmodule
