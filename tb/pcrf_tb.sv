`timescale 1ns/1ps

module pcrf_tb;

  import pcrf_model_pkg::*;
  import pcrf_tb_pkg::*;

  localparam real STROBE_NS = 0.010;
  localparam real CFG_HALF_NS = 2.0;
  localparam int STALL_LIMIT = 3000;
  localparam int CONTROL_LIMIT = 120;

  typedef enum int {GEN_OFF, GEN_CONVERGED, GEN_WORKLOAD, GEN_RANDOM} generator_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_FROM} ready_t;
  typedef enum int {CFG_IDLE, CFG_WAIT_ACK, CFG_ACKED, CFG_DROP} control_state_t;

  // design ports
  `include "pcrf_top_ports.svh"

  pcrf_top dut (.*);

  // run settings
  string test;
  int seed;
  real period_ns;
  real half_ns;
  real cfg_phase_ns;
  bit clocks_ready = 0;
  bit failed = 0;
  pcrf_model model;
  random_source stimulus;
  random_source noise;
  int collectors;
  bit trace;

  // core side
  longint cycle;
  bit [1:0] reset_history;
  bit core_judge;
  bit reset_active;
  bit reset_was_active;
  int core_resets_ended;
  longint reset_from;
  longint reset_to;
  longint last_reset_end;
  longint core_driven_edge;
  request_item request_queue [$];
  request_item offer;
  beat_item beat_queue [$];
  generator_t generator;
  int request_percent;
  int beat_percent;
  ready_t ready_mode;
  int ready_percent;
  longint ready_from;
  bit [15:0] hot_warps;
  int unsigned tag_serial;
  bit [12:0] tag_salt;
  bit holding;
  logic [12:0] held_tag;
  logic [15:0] held_mask;
  logic [511:0] held_data [3];
  longint transfers;
  longint offers;
  longint accepted_count;
  longint held_dropped;
  int stall_cycles;
  logic [1565:0] core_outputs_at_fall;

  // control side
  longint cfg_cycle;
  bit [1:0] cfg_reset_history;
  bit cfg_judge;
  longint cfg_reset_from;
  longint cfg_reset_to;
  longint cfg_driven_edge;
  control_item control_queue [$];
  control_item current;
  control_state_t control_state;
  bit ack_seen;
  logic [31:0] ack_data;
  logic [31:0] rdata_last;
  bit rdata_hold;
  bit ack_free;
  int control_wait;
  bit current_in_reset;
  int current_reset_mark;
  longint control_count;
  logic [32:0] control_outputs_at_fall;

  // settings and clocks

  function automatic void setup();
    int phase_ps;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    trace = $test$plusargs("trace");
    half_ns = period_ns / 2.0;
    stimulus = new(64'(seed) * 64'h1_0000_0001 + 64'(test.len()) * 977 + 64'(test.getc(0)));
    noise = new(64'(seed) + 64'h5555);

    // odd picoseconds keep cfg_clk edges off the clk edges
    phase_ps = 1001 + 2 * int'(stimulus.below(1500));
    cfg_phase_ns = phase_ps / 1000.0;

    model = new;
    collectors = 0;
    failed = 0;
    cycle = 0;
    reset_history = 2'b00;
    core_judge = 0;
    reset_active = 0;
    reset_was_active = 0;
    core_resets_ended = 0;
    last_reset_end = 0;
    core_driven_edge = 0;
    cfg_driven_edge = 0;
    offer = null;
    generator = GEN_OFF;
    request_percent = 100;
    beat_percent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    hot_warps = 16'hffff;
    tag_serial = 0;
    tag_salt = 13'(stimulus.word());
    holding = 0;
    transfers = 0;
    offers = 0;
    accepted_count = 0;
    held_dropped = 0;
    stall_cycles = 0;
    cfg_cycle = 0;
    cfg_reset_history = 2'b00;
    cfg_judge = 0;
    current = null;
    control_state = CFG_IDLE;
    ack_seen = 0;
    rdata_hold = 0;
    ack_free = 0;
    control_wait = 0;
    control_count = 0;

    // power-up resets, left out where the run starts from random activity
    if (test == "resets") begin
      reset_from = -1;
      reset_to = -1;
      cfg_reset_from = -1;
      cfg_reset_to = -1;
    end else begin
      reset_from = 0;
      reset_to = 10;
      cfg_reset_from = 0;
      cfg_reset_to = 4;
    end

    rst_n = reset_to < 0;
    cfg_rst_n = cfg_reset_to < 0;
    req_valid = 0;
    res_valid = 0;
    bnd_ready = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    drive_request_noise();
    drive_beat_noise();
    clocks_ready = 1;
  endfunction

  initial begin : core_clock
    clk = 0;
    wait (clocks_ready);
    forever begin
      #(half_ns - STROBE_NS);
      core_sample();
      #(STROBE_NS);
      clk = 1;
      #(half_ns);
      clk = 0;
      core_drive();
    end
  end

  initial begin : control_clock
    cfg_clk = 0;
    wait (clocks_ready);
    #(cfg_phase_ns - STROBE_NS);
    forever begin
      cfg_sample();
      #(STROBE_NS);
      cfg_clk = 1;
      #(CFG_HALF_NS);
      cfg_clk = 0;
      cfg_drive();
      #(CFG_HALF_NS - STROBE_NS);
    end
  end

  // failure report

  function automatic void fail(string why);
    if (failed) return;
    failed = 1;
    $display("edge %0d, time %0t: req_ready=%b bnd_valid=%b bnd_ready=%b bnd_tag=%h bnd_mask=%h cfg_req=%b cfg_ack=%b",
             cycle, $realtime, req_ready, bnd_valid, bnd_ready, bnd_tag, bnd_mask, cfg_req, cfg_ack);
    $display("BENCH FAIL %s: %s", test, why);
    $error("%s", why);
    $finish;
  endfunction

  // sampling before each rising edge of clk

  function automatic void core_sample();
    longint edge_number = cycle + 1;
    bit active = reset_history[1];
    string why;

    if (active) core_judge = 1;

    if (!core_judge) begin
      if (offer != null && req_valid === 1'b1 && req_ready === 1'b1) offer.accepted = edge_number;
    end else begin
      model.set_edge(edge_number);
      if (core_outputs() !== core_outputs_at_fall) fail("an output of the clk domain changed between a falling and the next rising edge");
      if ($isunknown(req_ready) || $isunknown(bnd_valid)) fail($sformatf("req_ready=%b bnd_valid=%b after reset", req_ready, bnd_valid));

      if (active) begin
        if (trace && !reset_was_active) $display("%0d core reset active", edge_number);
        if (req_ready !== 1'b0 || bnd_valid !== 1'b0)
          fail($sformatf("req_ready=%b bnd_valid=%b while the core reset is active", req_ready, bnd_valid));
        model.core_reset(!reset_was_active);
        if (holding) held_dropped++;
        holding = 0;
        stall_cycles = 0;
      end else begin
        if (reset_was_active) begin
          core_resets_ended++;
          last_reset_end = edge_number;
          if (req_ready !== 1'b1) fail("req_ready is low at the second edge after the core reset is released");
        end
        bundle_sample(edge_number);
        if (res_valid === 1'b1) begin
          if (trace) $display("%0d beat w%0d r%0d mask %h data %h", edge_number, res_warp, res_reg, res_mask, res_data[127:0]);
          model.result_beat(res_warp, res_reg, res_data, res_mask);
        end
        if (req_valid === 1'b1 && req_ready === 1'b1) begin
          if (offer == null) fail("request accepted with none offered");
          else begin
            if (trace) $display("%0d accept tag %h w%0d r%0d r%0d r%0d mask %h", edge_number, offer.tag, offer.warp, offer.source[0],
                                offer.source[1], offer.source[2], offer.mask);
            offer.accepted = edge_number;
            offer.record = model.accept(offer.tag, offer.warp, offer.source[0], offer.source[1], offer.source[2], offer.mask);
            accepted_count++;
          end
        end
      end
      reset_was_active = active;
    end

    reset_active = active;
    reset_history = {reset_history[0], rst_n !== 1'b1};
    cycle = edge_number;
  endfunction

  function automatic void bundle_sample(longint edge_number);
    string why;
    if (bnd_valid === 1'b1) begin
      if (!holding) begin
        if (trace) $display("%0d bundle tag %h mask %h src0 %h src1 %h src2 %h", edge_number, bnd_tag, bnd_mask, bnd_src0[127:0],
                            bnd_src1[127:0], bnd_src2[127:0]);
        if (!model.check_bundle(edge_number - 1, bnd_tag, bnd_mask, bnd_src0, bnd_src1, bnd_src2, why)) fail(why);
        holding = 1;
        held_tag = bnd_tag;
        held_mask = bnd_mask;
        held_data[0] = bnd_src0;
        held_data[1] = bnd_src1;
        held_data[2] = bnd_src2;
        offers++;
        stall_cycles = 0;
      end else if (bnd_tag !== held_tag || bnd_mask !== held_mask || bnd_src0 !== held_data[0] || bnd_src1 !== held_data[1] ||
                   bnd_src2 !== held_data[2]) begin
        fail($sformatf("bundle tag %h changed while offered (now tag %h mask %h)", held_tag, bnd_tag, bnd_mask));
      end
      if (bnd_ready === 1'b1) begin
        holding = 0;
        transfers++;
        stall_cycles = 0;
      end
    end else if (holding) begin
      fail($sformatf("bnd_valid fell before bundle tag %h was taken", held_tag));
    end

    if ((model.outstanding() > 0 || holding) && (bnd_ready === 1'b1 || !holding)) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        fail($sformatf("no bundle for %0d cycles with %0d requests outstanding", stall_cycles, model.outstanding()));
    end else if (model.outstanding() == 0 && !holding) begin
      stall_cycles = 0;
    end
  endfunction

  // driving after each falling edge of clk

  function automatic logic [1565:0] core_outputs();
    return {req_ready, bnd_valid, bnd_tag, bnd_mask, bnd_src0, bnd_src1, bnd_src2};
  endfunction

  function automatic void core_drive();
    longint next_edge = cycle + 1;
    core_outputs_at_fall = core_outputs();
    core_driven_edge = next_edge;
    rst_n = !(next_edge >= reset_from && next_edge < reset_to);

    if (generator != GEN_OFF) generate_traffic();

    if (offer != null && offer.accepted >= 0) offer = null;
    if (offer == null && request_queue.size() > 0 && request_queue[0].not_before <= next_edge) begin
      offer = request_queue.pop_front();
      offer.tag = next_tag();
    end
    if (offer != null) begin
      req_valid = 1;
      req_warp = offer.warp;
      req_src0 = offer.source[0];
      req_src1 = offer.source[1];
      req_src2 = offer.source[2];
      req_mask = offer.mask;
      req_tag = offer.tag;
    end else begin
      req_valid = 0;
      drive_request_noise();
    end

    if (beat_queue.size() > 0 && beat_queue[0].at < next_edge) fail("bench: a result beat was scheduled too late");
    if (beat_queue.size() > 0 && beat_queue[0].at == next_edge) begin
      beat_item beat = beat_queue.pop_front();
      res_valid = 1;
      res_warp = beat.warp;
      res_reg = beat.register;
      res_data = beat.data;
      res_mask = beat.mask;
    end else begin
      res_valid = 0;
      drive_beat_noise();
    end

    case (ready_mode)
      READY_HIGH: bnd_ready = 1;
      READY_LOW: bnd_ready = 0;
      READY_FROM: bnd_ready = next_edge >= ready_from;
      default: bnd_ready = stimulus.chance(ready_percent);
    endcase
    scan_in = 21'(noise.next());
  endfunction

  function automatic void drive_request_noise();
    bit [63:0] draw = noise.next();
    req_warp = draw[3:0];
    req_src0 = draw[8:4];
    req_src1 = draw[13:9];
    req_src2 = draw[18:14];
    req_mask = draw[34:19];
    req_tag = draw[47:35];
  endfunction

  function automatic void drive_beat_noise();
    bit [63:0] draw = noise.next();
    res_warp = draw[3:0];
    res_reg = draw[8:4];
    res_mask = draw[24:9];
    res_data = {8{noise.next()}};
  endfunction

  function automatic bit [12:0] next_tag();
    tag_serial++;
    return 13'(tag_serial * 32'h0a5b) ^ tag_salt;
  endfunction

  // sampling before each rising edge of cfg_clk

  function automatic void cfg_sample();
    longint edge_number = cfg_cycle + 1;
    bit active = cfg_reset_history[1];
    string why;

    if (active) cfg_judge = 1;
    if (cfg_judge) begin
      if ({cfg_ack, cfg_rdata} !== control_outputs_at_fall) fail("an output of the cfg_clk domain changed between a falling and the next rising edge");
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown after the control reset");
      if (active) begin
        if (trace) $display("%0d cfg %0d control reset active", cycle, edge_number);
        if (cfg_ack !== 1'b0) fail("cfg_ack is high while the control reset is active");
        rdata_hold = 0;
        ack_free = 0;
      end else if (ack_free) begin
        rdata_hold = 0;
      end else begin
        if (cfg_ack === 1'b1 && !ack_seen) begin
          if (trace) $display("%0d cfg %0d ack rdata %h", cycle, edge_number, cfg_rdata);
          if (control_state != CFG_WAIT_ACK) begin
            fail("cfg_ack rose with no access in progress");
          end else begin
            current.ack_cycle = cycle;
            if (current_in_reset && core_resets_ended == current_reset_mark)
              fail($sformatf("access to %h started during the core reset and was acknowledged before the reset ended", current.address));
            if (!model.control_end(cfg_rdata, why)) begin
              current.failed = 1;
              fail(why);
            end
            current.rdata = cfg_rdata;
            ack_data = cfg_rdata;
            control_state = CFG_ACKED;
          end
        end else if (cfg_ack === 1'b1) begin
          if (current != null && !current.write && cfg_rdata !== ack_data)
            fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", ack_data, cfg_rdata));
        end else if (ack_seen) begin
          if (trace) $display("%0d cfg %0d ack fell", cycle, edge_number);
          if (control_state != CFG_DROP) fail("cfg_ack fell while cfg_req was still high");
          else begin
            current.end_cycle = cycle;
            current.done = 1;
            current = null;
            control_state = CFG_IDLE;
          end
        end
        if (cfg_ack === 1'b0 && rdata_hold && cfg_rdata !== rdata_last)
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was low", rdata_last, cfg_rdata));
        if (cfg_ack === 1'b1) rdata_hold = 1;

        if (control_state != CFG_IDLE && !reset_active) begin
          control_wait++;
          if (control_wait > CONTROL_LIMIT) fail($sformatf("control access to %h got no handshake for %0d cfg_clk cycles", current.address, control_wait));
        end
      end
      ack_seen = cfg_ack === 1'b1;
    end

    rdata_last = cfg_rdata;
    cfg_reset_history = {cfg_reset_history[0], cfg_rst_n !== 1'b1};
    cfg_cycle = edge_number;
  endfunction

  // driving after each falling edge of cfg_clk

  function automatic void cfg_drive();
    longint next_edge = cfg_cycle + 1;
    bit resetting = next_edge >= cfg_reset_from && next_edge < cfg_reset_to;
    cfg_driven_edge = next_edge;
    control_outputs_at_fall = {cfg_ack, cfg_rdata};
    cfg_rst_n = !resetting;

    // the job manager drops its access with the reset, and cfg_ack is unconstrained until the reset acts
    if (resetting) begin
      if (current != null) begin
        ack_free = 1;
        if (trace) $display("%0d cfg %0d abandon %h", cycle, next_edge, current.address);
        if (control_state == CFG_WAIT_ACK) begin
          model.control_reset();
          current.abandoned = 1;
        end
        current.done = 1;
        current.end_cycle = cycle;
        current = null;
      end
      control_state = CFG_IDLE;
      cfg_req = 0;
    end

    case (control_state)
      CFG_IDLE: begin
        if (!resetting && cfg_reset_history == 2'b00 && !ack_seen && control_queue.size() > 0 && cfg_judge && core_judge) begin
          current = control_queue.pop_front();
          current.started = 1;
          current.begin_cycle = cycle;
          current.begin_cfg_edge = next_edge;
          current_in_reset = reset_active;
          current_reset_mark = core_resets_ended;
          model.control_begin(current.write, current.address, current.data);
          if (trace) $display("%0d cfg %0d begin %s %h %h", cycle, next_edge, current.write ? "write" : "read", current.address, current.data);
          control_state = CFG_WAIT_ACK;
          control_wait = 0;
          control_count++;
          cfg_req = 1;
          cfg_write = current.write;
          cfg_addr = current.address;
          cfg_wdata = current.data;
        end
      end
      CFG_ACKED: begin
        cfg_req = 0;
        control_state = CFG_DROP;
      end
      default: ;
    endcase

    if (!cfg_req) begin
      bit [63:0] draw = noise.next();
      cfg_write = draw[0];
      cfg_addr = draw[8:1];
      cfg_wdata = draw[63:32];
    end
  endfunction

  // traffic generators

  function automatic bit [15:0] random_mask();
    case (stimulus.below(10))
      0, 1: return 16'hffff;
      2: return 16'h0000;
      3: return 16'(stimulus.word());
      4: return stimulus.chance(50) ? 16'h00ff : 16'hff00;
      5: return 16'h0001 << stimulus.below(16);
      6: begin
        int first = stimulus.below(16);
        int last = stimulus.range(first, 15);
        return 16'(((32'h1 << (last + 1)) - 1) & ~((32'h1 << first) - 1));
      end
      7: begin
        bit [7:0] pairs = 8'(stimulus.word());
        bit [15:0] mask;
        for (int p = 0; p < 8; p++) mask[2*p +: 2] = {2{pairs[p]}};
        return mask;
      end
      8: return 16'(stimulus.word()) & 16'h5555;
      default: return 16'(stimulus.word()) | 16'(stimulus.word());
    endcase
  endfunction

  function automatic request_item make(bit [3:0] warp, bit [4:0] source0, bit [4:0] source1, bit [4:0] source2, bit [15:0] mask);
    request_item item = new(warp, source0, source1, source2, mask);
    return item;
  endfunction

  function automatic request_item converged_request(bit [3:0] warp);
    int banks [4] = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j = stimulus.below(i + 1);
      int keep = banks[i];
      banks[i] = banks[j];
      banks[j] = keep;
    end
    return make(warp, 5'(banks[0] + 4 * stimulus.below(8)), 5'(banks[1] + 4 * stimulus.below(8)),
                5'(banks[2] + 4 * stimulus.below(8)), 16'hffff);
  endfunction

  function automatic bit [3:0] random_warp();
    bit [3:0] warp;
    for (int tries = 0; tries < 32; tries++) begin
      warp = 4'(stimulus.below(16));
      if (hot_warps[warp]) return warp;
    end
    return warp;
  endfunction

  function automatic request_item random_request();
    bit [3:0] warp = random_warp();
    bit [4:0] source [3];
    bit [1:0] bank = 2'(stimulus.below(4));
    case (stimulus.below(5))
      0: begin
        request_item item = converged_request(warp);
        item.mask = random_mask();
        return item;
      end
      1: for (int o = 0; o < 3; o++) source[o] = {3'(stimulus.below(8)), bank};
      2: begin
        source[0] = 5'(stimulus.below(32));
        source[1] = stimulus.chance(50) ? source[0] : 5'(stimulus.below(32));
        source[2] = stimulus.chance(50) ? source[stimulus.below(2)] : 5'(stimulus.below(32));
      end
      default: for (int o = 0; o < 3; o++) source[o] = 5'(stimulus.below(32));
    endcase
    return make(warp, source[0], source[1], source[2], random_mask());
  endfunction

  function automatic void random_beat(longint at);
    beat_item beat = new;
    beat.at = at;
    beat.data = stimulus.wide();
    beat.mask = random_mask();
    if (model.waiting.size() > 0 && stimulus.chance(50)) begin
      pcrf_request target = model.waiting[stimulus.below(model.waiting.size())];
      beat.warp = target.warp;
      beat.register = target.source[stimulus.below(3)];
    end else begin
      beat.warp = random_warp();
      beat.register = 5'(stimulus.below(32));
    end

    // an unsettled offset would leave the written lanes unknown
    if (!model.offset_settled(beat.warp)) return;
    beat_queue.push_back(beat);
  endfunction

  function automatic void generate_traffic();
    longint next_edge = cycle + 1;
    bit beat_free = beat_queue.size() == 0;
    if (request_queue.size() == 0 && stimulus.chance(request_percent)) begin
      request_item item;
      case (generator)
        GEN_CONVERGED: item = converged_request(4'(stimulus.below(16)));
        GEN_WORKLOAD: begin
          bit [3:0] warp = 4'(stimulus.below(16));
          if (warp < 8) item = new(warp, 5'(stimulus.below(32)), 5'(stimulus.below(32)), 5'(stimulus.below(32)), 16'hffff);
          else item = new(warp, 5'(stimulus.below(32)), 5'(stimulus.below(32)), 5'(stimulus.below(32)),
                          stimulus.chance(50) ? 16'h00ff : 16'hff00);
        end
        default: item = random_request();
      endcase
      request_queue.push_back(item);
    end

    if (beat_free && stimulus.chance(beat_percent)) begin
      case (generator)
        GEN_CONVERGED: schedule_beat(next_edge, 4'(stimulus.below(16)), 5'(stimulus.below(32)), stimulus.wide(), 16'hffff);
        GEN_WORKLOAD: begin
          bit [3:0] warp = 4'(stimulus.below(16));
          schedule_beat(next_edge, warp, 5'(stimulus.below(32)), stimulus.wide(),
                        warp < 8 ? 16'hffff : stimulus.chance(50) ? 16'h00ff : 16'hff00);
        end
        default: random_beat(next_edge);
      endcase
    end
  endfunction

  // helpers for directed runs, which act at rising edges

  function automatic void schedule_beat(longint at, bit [3:0] warp, bit [4:0] register, bit [511:0] data, bit [15:0] mask);
    beat_item beat = new;
    int place = beat_queue.size();
    beat.at = at;
    beat.warp = warp;
    beat.register = register;
    beat.data = data;
    beat.mask = mask;
    while (place > 0 && beat_queue[place-1].at > at) place--;
    beat_queue.insert(place, beat);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_edge(longint edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  task automatic send(request_item item, longint not_before = 0);
    item.not_before = not_before;
    request_queue.push_back(item);
  endtask

  task automatic send_wait(request_item item, longint not_before = 0);
    longint start = cycle;
    send(item, not_before);
    while (item.accepted < 0) begin
      if (cycle - start > STALL_LIMIT) fail("request never accepted");
      @(posedge clk);
    end
  endtask

  task automatic wait_offered(request_item item);
    longint start = cycle;
    while (item.record == null || (item.record.offered < 0 && !item.record.dropped)) begin
      if (cycle - start > STALL_LIMIT) fail($sformatf("bundle tag %h never offered", item.tag));
      @(posedge clk);
    end
  endtask

  task automatic drain();
    longint start = cycle;
    generator = GEN_OFF;
    ready_mode = READY_HIGH;
    while (request_queue.size() > 0 || offer != null || model.outstanding() > 0 || holding || beat_queue.size() > 0) begin
      if (cycle - start > 2 * STALL_LIMIT) fail($sformatf("drain: %0d requests never left", model.outstanding()));
      @(posedge clk);
    end
    wait_cycles(COUNT_LAG + 4);
  endtask

  function automatic control_item control_post(bit write, bit [7:0] address, bit [31:0] data);
    control_item item = new(write, address, data);
    control_queue.push_back(item);
    return item;
  endfunction

  task automatic control_wait_done(control_item item);
    while (!item.done) @(posedge clk);
  endtask

  task automatic control_write(bit [7:0] address, bit [31:0] data);
    control_item item = control_post(1, address, data);
    control_wait_done(item);
  endtask

  task automatic control_read(bit [7:0] address, output logic [31:0] data);
    control_item item = control_post(0, address, 0);
    control_wait_done(item);
    data = item.rdata;
  endtask

  task automatic expect_read(bit [7:0] address, longint expected, string what);
    logic [31:0] value;
    control_read(address, value);
    if (value !== 32'(expected)) fail($sformatf("%s: address %h reads %0d, expected %0d", what, address, value, expected));
  endtask

  task automatic read_config();
    logic [31:0] value;
    control_read(ADDR_CONFIG, value);
    collectors = value[3:0];
  endtask

  task automatic power_up();
    while (cycle < reset_to + 3 || cfg_cycle < cfg_reset_to + 3) @(posedge clk);
    read_config();
  endtask

  task automatic init_registers();
    longint start = cycle + 2;
    for (int w = 0; w < NUM_WARPS; w++)
      for (int r = 0; r < NUM_REGS; r++) schedule_beat(start + NUM_REGS * w + r, 4'(w), 5'(r), stimulus.wide(), 16'hffff);
    wait_edge(start + NUM_WARPS * NUM_REGS + 1);
  endtask

  task automatic core_reset_pulse(longint from, int edges);
    if (from <= core_driven_edge) fail("bench: core reset placed on an edge already driven");
    reset_from = from;
    reset_to = from + edges;
  endtask

  task automatic wait_core_reset_done();
    wait_edge(reset_to + 3);
  endtask

  task automatic control_reset_pulse(longint from, int edges);
    if (from <= cfg_driven_edge) fail("bench: control reset placed on an edge already driven");
    cfg_reset_from = from;
    cfg_reset_to = from + edges;
  endtask

  task automatic wait_control_reset_done();
    while (cfg_cycle < cfg_reset_to + 3) @(posedge clk);
  endtask

  task automatic set_offsets_random();
    for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), stimulus.word());
  endtask

  task automatic pass();
    drain();
    if (control_queue.size() > 0 || current != null) begin
      while (control_queue.size() > 0 || current != null) @(posedge clk);
    end
    $display("edges %0d, requests %0d, bundles %0d, control accesses %0d", cycle, accepted_count, transfers, control_count);
    if (accepted_count != transfers + model.dropped + held_dropped)
      fail($sformatf("%0d requests accepted, %0d bundles taken and %0d dropped by resets", accepted_count, transfers,
                     model.dropped + held_dropped));
    $display("BENCH PASS");
    $finish;
  endtask

  // counters read while traffic is stopped

  task automatic expect_quiet_counters(longint conflicts [4], longint second_grants, string what);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) if (conflicts[b] >= 0) expect_read(ADDR_CONFLICT + 8'(b), conflicts[b], what);
    expect_read(ADDR_GRANTS, model.settled_grants(), what);
    if (second_grants >= 0) expect_read(ADDR_PACKED, second_grants, what);
  endtask

  task automatic clear_counters();
    for (int b = 0; b < 4; b++) control_write(ADDR_CONFLICT + 8'(b), stimulus.word());
    control_write(ADDR_GRANTS, stimulus.word());
    control_write(ADDR_PACKED, stimulus.word());
  endtask

  // runs

  task automatic run_converged();
    longint first, start, rate, expected;
    longint zero [4] = '{0, 0, 0, 0};
    power_up();
    init_registers();
    generator = GEN_CONVERGED;
    request_percent = 100;
    beat_percent = 30;
    ready_mode = READY_HIGH;
    wait_cycles(200);
    first = transfers;
    start = cycle;
    wait_cycles(2500);
    rate = (transfers - first) * 1000 / (cycle - start);
    drain();
    expect_quiet_counters(zero, 0, "converged stream");
    expected = collectors >= 4 ? 1000 : collectors * 250;
    $display("FIGURE converged_rate_permille %0d", rate);
    if (rate * 100 < expected * 99)
      fail($sformatf("converged rate %0d permille, %0d collectors sustain %0d", rate, collectors, expected));
    pass();
  endtask

  task automatic run_workload();
    longint first, start, rate, share;
    logic [31:0] grants;
    logic [31:0] second;
    power_up();
    for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), 4 * (w % 2));
    init_registers();
    generator = GEN_WORKLOAD;
    request_percent = 100;
    beat_percent = 50;
    ready_mode = READY_HIGH;
    wait_cycles(300);
    first = transfers;
    start = cycle;
    wait_cycles(4000);
    rate = (transfers - first) * 1000 / (cycle - start);
    wait_cycles(300);
    drain();
    control_read(ADDR_GRANTS, grants);
    control_read(ADDR_PACKED, second);
    if (grants !== 32'(model.settled_grants())) fail($sformatf("GRANTS reads %0d, requests made %0d bank reads", grants, model.settled_grants()));
    share = grants == 0 ? 0 : longint'(second) * 1000 / longint'(grants);
    $display("FIGURE sustained_rate_permille %0d", rate);
    $display("FIGURE packed_share_permille %0d", share);
    pass();
  endtask

  task automatic run_latency();
    longint worst = 0;
    request_item item;
    power_up();
    init_registers();
    ready_mode = READY_HIGH;

    // isolated converged requests
    for (int i = 0; i < 24; i++) begin
      longint latency;
      if (i % 6 == 0) control_write(ADDR_OFFSET + 8'(stimulus.below(16)), stimulus.word());
      item = converged_request(4'(stimulus.below(16)));
      send_wait(item, cycle + 2);
      wait_offered(item);
      latency = item.record.offered - item.accepted;
      if (latency > worst) worst = latency;
      if (latency != 6) fail($sformatf("isolated converged request offered %0d edges after acceptance, specified 6", latency));
      drain();
    end

    // empty mask is not later
    item = new(4'(stimulus.below(16)), 5'd1, 5'd2, 5'd3, 16'h0000);
    send_wait(item, cycle + 2);
    wait_offered(item);
    if (item.record.offered - item.accepted > 6) fail("request with an empty mask offered later than a converged one");
    drain();

    // a bank conflict makes it later
    item = new(4'(stimulus.below(16)), 5'd5, 5'd9, 5'd2, 16'hffff);
    send_wait(item, cycle + 2);
    wait_offered(item);
    if (item.record.offered - item.accepted <= 6) fail("request with two registers in bank 1 was not delayed");
    drain();

    $display("FIGURE latency_cycles %0d", worst);
    pass();
  endtask

  // random traffic

  bit random_running;

  task automatic random_control();
    while (random_running) begin
      bit [7:0] address;
      logic [31:0] value;
      wait_cycles(stimulus.range(30, 250));
      if (!random_running) break;
      case (stimulus.below(20))
        0, 1, 2, 3, 4, 5, 6: control_write(ADDR_OFFSET + 8'(stimulus.below(16)), stimulus.word());
        7, 8: control_write(ADDR_CTRL, stimulus.word());
        9, 10, 11, 12: control_read(8'(stimulus.chance(50) ? ADDR_GRANTS : ADDR_CONFLICT + stimulus.below(6)), value);
        13, 14: control_write(8'(ADDR_CONFLICT + stimulus.below(6)), stimulus.word());
        15, 16: control_read(ADDR_OFFSET + 8'(stimulus.below(16)), value);
        17: control_read(8'(stimulus.chance(50) ? ADDR_CTRL : ADDR_CONFIG), value);
        default: begin
          address = 8'(stimulus.range(8'h26, 8'hff));
          if (stimulus.chance(50)) control_write(address, stimulus.word());
          else control_read(address, value);
        end
      endcase
    end
  endtask

  task automatic random_phases();
    int ready_choices [5] = '{100, 85, 50, 20, 0};
    int request_choices [5] = '{100, 80, 40, 10, 0};
    int beat_choices [4] = '{70, 40, 15, 0};
    while (random_running) begin
      ready_percent = ready_choices[stimulus.below(5)];
      request_percent = request_choices[stimulus.below(5)];
      beat_percent = beat_choices[stimulus.below(4)];
      hot_warps = stimulus.chance(50) ? 16'hffff : 16'(stimulus.word()) | 16'h0001 << stimulus.below(16);
      wait_cycles(stimulus.range(40, 300));
    end
  endtask

  task automatic run_random();
    logic [31:0] value;
    power_up();
    set_offsets_random();
    init_registers();
    generator = GEN_RANDOM;
    ready_mode = READY_RANDOM;
    random_running = 1;
    fork
      random_control();
      random_phases();
    join_none
    wait_cycles(40000);
    random_running = 0;
    while (control_queue.size() > 0 || current != null) @(posedge clk);
    wait_cycles(300);
    drain();
    for (int a = 0; a < 6; a++) control_read(ADDR_CONFLICT + 8'(a), value);
    for (int w = 0; w < NUM_WARPS; w++) control_read(ADDR_OFFSET + 8'(w), value);
    control_read(ADDR_CTRL, value);
    pass();
  endtask

  // ordering rules

  bit [3:0] hazard_covered [12];

  task automatic hazard_case(int distance, int variant);
    bit [3:0] warp = 4'(stimulus.below(16));
    bit [4:0] target = 5'(stimulus.below(32));
    bit [4:0] other = {3'(stimulus.below(8)), target[1:0]};
    request_item item;
    bit [15:0] beat_mask = 16'hffff;
    longint at;

    if (other == target) other = target ^ 5'b00100;
    case (variant)
      0: begin
        item = converged_request(warp);
        item.source[stimulus.below(3)] = target;
        if (item.source[0][1:0] == item.source[1][1:0] || item.source[0][1:0] == item.source[2][1:0] ||
            item.source[1][1:0] == item.source[2][1:0]) item = new(warp, target, {3'(stimulus.below(8)), target[1:0] + 2'd1},
                                                                   {3'(stimulus.below(8)), target[1:0] + 2'd2}, 16'hffff);
      end
      1: item = new(warp, other, target, {3'(stimulus.below(8)), target[1:0] + 2'd1}, 16'hffff);
      2: begin
        item = new(warp, {3'(stimulus.below(8)), target[1:0] + 2'd3}, target, other, random_mask() | 16'h0100);
        beat_mask = random_mask();
      end
      default: item = new(warp, target, target, target, 16'hffff);
    endcase

    at = cycle + 6;
    send(item, at);
    schedule_beat(at + distance, warp, target, stimulus.wide(), beat_mask);
    while (item.accepted < 0) @(posedge clk);
    if (item.accepted == at) hazard_covered[distance + 3][variant] = 1;
    drain();
  endtask

  task automatic hazard_offset_beat(int slot);
    bit [3:0] warp = 4'(stimulus.below(16));
    bit [4:0] target = 5'(stimulus.below(32));
    int old_offset = model.offset_value(warp);
    int new_offset = (old_offset + 1 + stimulus.below(7)) % 8;
    bit [511:0] data = stimulus.wide();
    bit [511:0] rotated;
    control_item write;
    request_item item;
    bit matched_new, matched_old;

    write = control_post(1, ADDR_OFFSET + 8'(warp), 32'(new_offset));
    while (!write.started) @(posedge clk);
    schedule_beat(write.begin_cycle + 2 + slot, warp, target, data, 16'hffff);
    control_wait_done(write);
    drain();

    item = new(warp, target, target ^ 5'b00001, target ^ 5'b00010, 16'hffff);
    send_wait(item, cycle + 2);
    wait_offered(item);

    // read under the new offset, lane pair p holds pair p + new - old when written under the old one
    for (int p = 0; p < 8; p++) rotated[64*p +: 64] = data[64*((p + new_offset - old_offset + 8) % 8) +: 64];
    matched_new = item.record.seen[0] === data;
    matched_old = item.record.seen[0] === rotated;
    if (!matched_new && !matched_old)
      fail($sformatf("beat in the window of an offset write %0d->%0d is neither wholly old nor wholly new", old_offset, new_offset));
    model.poke(warp, target, data, 16'hffff, matched_new ? new_offset : old_offset);
    drain();
  endtask

  task automatic run_hazards();
    request_item item;
    request_item batch [$];
    longint zero [4] = '{-1, -1, -1, -1};
    logic [31:0] value;
    power_up();
    set_offsets_random();
    init_registers();
    ready_mode = READY_HIGH;

    // result beat and request for one register, W - R from -3 to +8
    foreach (hazard_covered[i]) hazard_covered[i] = 0;
    for (int round = 0; round < 2; round++)
      for (int distance = -3; distance <= 8; distance++)
        for (int variant = 0; variant < 4; variant++) hazard_case(distance, variant);
    foreach (hazard_covered[i])
      if (hazard_covered[i] != 4'hf) fail($sformatf("hazard at W-R=%0d not placed in every variant (%b)", i - 3, hazard_covered[i]));

    // result beat held back while the bundle waits, never seen by it
    ready_mode = READY_LOW;
    item = converged_request(4'(stimulus.below(16)));
    send_wait(item, cycle + 2);
    wait_offered(item);
    for (int i = 0; i < 6; i++) schedule_beat(cycle + 2 + i, item.warp, item.source[i % 3], stimulus.wide(), 16'hffff);
    wait_cycles(12);
    drain();

    // two sources naming one register, with a beat racing the read
    for (int i = 0; i < 16; i++) begin
      bit [3:0] warp = 4'(stimulus.below(16));
      bit [4:0] target = 5'(stimulus.below(32));
      bit [4:0] other = 5'(stimulus.below(32));
      case (i % 4)
        0: item = new(warp, target, target, other, random_mask());
        1: item = new(warp, target, other, target, random_mask());
        2: item = new(warp, other, target, target, random_mask());
        default: item = new(warp, target, target, target, random_mask());
      endcase
      send(item, cycle + 4);
      schedule_beat(cycle + 4 + i % 5, warp, target, stimulus.wide(), random_mask());
      drain();
    end

    // empty masks keep their place in the warp order
    ready_mode = READY_LOW;
    for (int i = 0; i < 10; i++) begin
      item = converged_request(4'd3);
      if (i % 3 != 0) item.mask = 16'h0000;
      else if (i == 6) item.mask = 16'h0f0f;
      send(item);
    end
    item = new(4'd4, 5'd0, 5'd1, 5'd2, 16'h0000);
    send(item);
    wait_cycles(40);
    drain();
    item = new(4'd5, 5'd7, 5'd7, 5'd7, 16'h0000);
    send_wait(item, cycle + 2);
    wait_offered(item);
    if (item.record.offered - item.accepted > 6) fail("bundle with an empty mask offered later than 6 edges after acceptance");
    drain();

    // result beat with an empty mask writes nothing
    for (int i = 0; i < 4; i++) begin
      bit [3:0] warp = 4'(stimulus.below(16));
      bit [4:0] target = 5'(stimulus.below(32));
      schedule_beat(cycle + 2, warp, target, stimulus.wide(), 16'h0000);
      item = new(warp, target, target ^ 5'd1, target ^ 5'd2, 16'hffff);
      send(item, cycle + 3 + i);
      drain();
    end

    // offset write while requests wait in the queue under back-pressure
    for (int round = 0; round < 3; round++) begin
      bit [3:0] warp = 4'(8 + round);
      ready_mode = READY_LOW;
      for (int i = 0; i < 16; i++) send(converged_request(warp));
      wait_cycles(30);
      if (req_ready !== 1'b0) fail("req_ready still high with the collectors and queue full under back-pressure");
      control_write(ADDR_OFFSET + 8'(warp), 32'(model.offset_value(warp) + 3));
      wait_cycles(4);
      ready_mode = READY_HIGH;
      drain();
    end

    // offset changed while the warp holds data
    for (int offset = 0; offset < 8; offset++) begin
      control_write(ADDR_OFFSET + 8'd2, 32'(offset));
      for (int r = 0; r < 8; r++) send(converged_request(4'd2));
      schedule_beat(cycle + 2, 4'd2, 5'(offset), stimulus.wide(), random_mask());
      send(make(4'd2, 5'(offset), 5'(offset + 1), 5'(offset + 2), 16'hffff), cycle + 3);
      drain();
    end

    // request and result beat while an offset write is in flight
    for (int slot = 0; slot < 14; slot++) hazard_offset_beat(slot);
    for (int slot = 0; slot < 20; slot++) begin
      bit [3:0] warp = 4'(stimulus.below(16));
      control_item write = control_post(1, ADDR_OFFSET + 8'(warp), stimulus.word());
      while (!write.started) @(posedge clk);
      send(converged_request(warp), write.begin_cycle + 1 + slot);
      send(converged_request(warp));
      control_wait_done(write);
      drain();
    end

    // packing disabled gives the same data and no second grants
    for (int enable = 0; enable < 2; enable++) begin
      control_write(ADDR_OFFSET + 8'd8, 0);
      control_write(ADDR_OFFSET + 8'd9, 0);
      control_write(ADDR_CTRL, enable);
      clear_counters();
      for (int i = 0; i < 60; i++) begin
        bit [3:0] warp = 4'(8 + i % 2);
        send(make(warp, 5'(4 * stimulus.below(8)), 5'(4 * stimulus.below(8)), 5'(4 * stimulus.below(8)),
                  warp == 8 ? 16'h00ff : 16'hff00));
        if (i % 3 == 0) schedule_beat(cycle + 2 + i, warp, 5'(4 * stimulus.below(8)), stimulus.wide(), 16'hffff);
      end
      drain();
      expect_read(ADDR_GRANTS, model.settled_grants(), "packing traffic");
      control_read(ADDR_PACKED, value);
      if (enable == 0 && value !== 0) fail($sformatf("PACKED counted %0d with PACK_EN 0", value));
      if (enable == 1 && value === 0) fail("PACKED stayed 0 with disjoint lane halves waiting on bank 0");
    end

    // CTRL toggled during traffic
    generator = GEN_WORKLOAD;
    request_percent = 100;
    for (int i = 0; i < 6; i++) begin
      control_write(ADDR_CTRL, i % 2);
      wait_cycles(20);
    end
    drain();
    control_write(ADDR_CTRL, 1);
    pass();
  endtask

  // control registers

  task automatic run_csr();
    logic [31:0] value;
    longint zero [4] = '{0, 0, 0, 0};
    longint expected [4];
    request_item item;
    power_up();

    // reset values of every address
    for (int a = 0; a < 256; a++) control_read(8'(a), value);
    expect_read(ADDR_CTRL, 1, "CTRL after reset");

    // read and write
    for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), stimulus.word());
    for (int w = 0; w < NUM_WARPS; w++) control_read(ADDR_OFFSET + 8'(w), value);
    control_write(ADDR_CTRL, 32'hffff_fffe);
    expect_read(ADDR_CTRL, 0, "CTRL written with bit 0 clear");
    control_write(ADDR_CTRL, 32'h8000_0001);
    expect_read(ADDR_CTRL, 1, "CTRL written with bit 0 set");
    control_write(ADDR_CONFIG, ~collectors);
    expect_read(ADDR_CONFIG, collectors, "CONFIG after a write");

    // unmapped addresses ignore writes
    for (int a = 0; a < 256; a++) begin
      bit [7:0] address = 8'(a);
      if (address <= ADDR_CONFIG || (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_WARPS) ||
          (address >= ADDR_CONFLICT && address <= ADDR_PACKED)) continue;
      control_write(address, stimulus.word() | 32'h1);
    end
    for (int a = 0; a < 256; a++) control_read(8'(a), value);

    // counters stay at zero in a conflict-free converged stream
    init_registers();
    clear_counters();
    generator = GEN_CONVERGED;
    request_percent = 100;
    beat_percent = 20;
    wait_cycles(800);
    drain();
    expect_quiet_counters(zero, 0, "conflict-free converged stream");

    // a write clears each counter
    for (int a = 0; a < 6; a++) begin
      control_write(ADDR_CONFLICT + 8'(a), stimulus.word());
      expect_read(ADDR_CONFLICT + 8'(a), 0, "counter after a write");
    end

    // conflicts rise in a stream with shared banks
    generator = GEN_WORKLOAD;
    wait_cycles(600);
    drain();
    for (int b = 0; b < 4; b++) begin
      control_read(ADDR_CONFLICT + 8'(b), value);
      if (value === 0) fail($sformatf("CONFLICT[%0d] stayed 0 under random sources", b));
    end
    control_read(ADDR_PACKED, value);
    if (value === 0) fail("PACKED stayed 0 with half-lane warps and packing enabled");

    // clears during traffic, where the write wins
    generator = GEN_CONVERGED;
    for (int i = 0; i < 8; i++) begin
      control_write(ADDR_GRANTS, 0);
      control_read(ADDR_GRANTS, value);
      control_write(ADDR_CONFLICT + 8'(i % 4), 0);
      wait_cycles(stimulus.range(5, 60));
    end
    drain();
    control_read(ADDR_GRANTS, value);

    // PACK_EN off stops PACKED
    control_write(ADDR_CTRL, 0);
    clear_counters();
    generator = GEN_WORKLOAD;
    wait_cycles(500);
    drain();
    expect_read(ADDR_PACKED, 0, "PACKED with PACK_EN 0");
    expect_read(ADDR_GRANTS, model.settled_grants(), "GRANTS with PACK_EN 0");
    control_write(ADDR_CTRL, 1);

    // isolated requests with registers sharing a bank
    clear_counters();
    expected = '{0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      bit [1:0] bank = 2'(i % 4);
      int extra = 1 + i / 8;
      bit [2:0] row = 3'(stimulus.below(8));
      item = new(4'(stimulus.below(16)), {row, bank}, {row + 3'd1, bank},
                 extra == 2 ? {row + 3'd2, bank} : {3'(stimulus.below(8)), bank + 2'd1}, 16'hffff);
      expected[bank] += extra;
      send_wait(item, cycle + 2);
      drain();
    end
    expect_quiet_counters(expected, 0, "isolated requests with a shared bank");

    pass();
  endtask

  // arbitration

  logic [31:0] counter_seen [6];
  bit arbitration_pack;
  int arbitration_cases;
  int arbitration_skipped;

  // one lane of every pair stored in a listed slice, alternating between the even and the odd lane
  function automatic bit [15:0] slice_lanes(bit [3:0] warp, bit [7:0] slices, int phase);
    int offset = model.offset_value(warp);
    bit [15:0] mask = 0;
    for (int pair = 0; pair < 8; pair++)
      if (slices[(pair + offset) % 8]) mask[2*pair + (pair + phase) % 2] = 1;
    return mask;
  endfunction

  // reads of one bank, where fewer than three reads repeat the first register
  function automatic request_item bank_reads(bit [3:0] warp, int bank, int reads, int row, bit [15:0] mask);
    bit [4:0] source [3];
    for (int o = 0; o < 3; o++) source[o] = {3'((row + (o < reads ? o : 0)) % 8), 2'(bank)};
    return make(warp, source[0], source[1], source[2], mask);
  endfunction

  task automatic read_counter_changes(output longint change [6]);
    logic [31:0] value;
    for (int c = 0; c < 6; c++) begin
      control_read(c < 4 ? ADDR_CONFLICT + 8'(c) : c == 4 ? ADDR_GRANTS : ADDR_PACKED, value);
      change[c] = longint'(value - counter_seen[c]);
      counter_seen[c] = value;
    end
  endtask

  // counters are read once for a batch of exact cases
  longint batch_expected [6];
  int batch_count;
  string batch_names;

  task automatic arbitration_flush(bit discard = 0);
    longint change [6];
    string names [6] = '{"CONFLICT[0]", "CONFLICT[1]", "CONFLICT[2]", "CONFLICT[3]", "GRANTS", "PACKED"};
    if (batch_count == 0 && !discard) return;
    read_counter_changes(change);
    if (!discard)
      for (int c = 0; c < 6; c++)
        if (change[c] != batch_expected[c])
          fail($sformatf("%s counted %0d over the cases%s, the grant order gives %0d", names[c], change[c], batch_names,
                         batch_expected[c]));
    foreach (batch_expected[c]) batch_expected[c] = 0;
    batch_count = 0;
    batch_names = "";
  endtask

  function automatic bit arbitration_fits(pcrf_timing timing);
    for (int i = 0; i < timing.size(); i++) if (timing.held(i) >= collectors) return 0;
    return 1;
  endfunction

  task automatic arbitration_case(string name, request_item items [$], int at [$], int hold);
    pcrf_timing plan = new;
    pcrf_timing timing = new;
    longint base;
    longint ready_edge;
    bit planned;
    int mismatch = -1;
    string report = "";

    // a case that may find every collector taken is kept out of the batches
    drain();
    base = cycle + 4;
    ready_edge = hold > 0 ? base + hold : 0;
    foreach (items[i])
      plan.add(base + at[i], items[i].warp, items[i].source[0], items[i].source[1], items[i].source[2], items[i].mask,
               model.offset_value(items[i].warp));
    plan.predict(arbitration_pack, ready_edge);
    planned = arbitration_fits(plan);
    if (!planned) begin
      arbitration_flush();
      base = cycle + 4;
      ready_edge = hold > 0 ? base + hold : 0;
    end

    ready_from = ready_edge;
    ready_mode = READY_FROM;
    foreach (items[i]) send(items[i], base + at[i]);
    foreach (items[i]) wait_offered(items[i]);
    drain();
    arbitration_cases++;

    foreach (items[i]) begin
      if (items[i].record.alternatives != 1) fail($sformatf("bench: %s request %0d has an unsettled offset", name, i));
      timing.add(items[i].accepted, items[i].warp, items[i].source[0], items[i].source[1], items[i].source[2], items[i].mask,
                 items[i].record.offset[0]);
    end
    timing.predict(arbitration_pack, ready_edge);
    if (!planned || !arbitration_fits(timing)) begin
      arbitration_skipped += 1 + (planned ? batch_count : 0);
      arbitration_flush(1);
      return;
    end

    // After back-pressure the bench checks the earliest edge of each bundle and the set of edges used,
    // because the specification does not say when the block fixes which landed bundle goes first.
    if (hold > 0) begin
      longint actual [$];
      longint predicted [$];
      foreach (items[i]) begin
        if (items[i].record.offered < timing.ready[i]) mismatch = i;
        actual.push_back(items[i].record.offered);
        predicted.push_back(timing.offered[i]);
      end
      actual.sort();
      predicted.sort();
      if (mismatch < 0) foreach (actual[i]) if (actual[i] != predicted[i]) mismatch = i;
    end else begin
      foreach (items[i]) if (mismatch < 0 && items[i].record.offered != timing.offered[i]) mismatch = i;
    end
    if (mismatch >= 0) begin
      foreach (items[j])
        report = {report, $sformatf(" [w%0d r%0d r%0d r%0d mask %h accepted %0d offered %0d, expected %0d, earliest %0d]",
                                    items[j].warp, items[j].source[0], items[j].source[1], items[j].source[2], items[j].mask,
                                    items[j].accepted, items[j].record.offered, timing.offered[j], timing.ready[j])};
      fail($sformatf("%s: offer edges differ from the grant order%s;%s", name,
                     hold > 0 ? $sformatf(" with bnd_ready low until edge %0d", ready_edge) : "", report));
    end

    for (int b = 0; b < 4; b++) batch_expected[b] += timing.conflict[b];
    batch_expected[4] += timing.grants;
    batch_expected[5] += timing.second_grants;
    batch_names = {batch_names, ", ", name};
    batch_count++;
    if (batch_count == 8) arbitration_flush();
  endtask

  // three requests on one bank, only the first two stored in disjoint slices, in every age order
  task automatic arbitration_ages();
    int orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    for (int bank = 0; bank < 4; bank++)
      for (int order = 0; order < 6; order++) begin
        request_item shape [3];
        request_item items [$];
        int at [$];
        shape[0] = bank_reads(4'd1, bank, 3, 0, slice_lanes(4'd1, 8'h0f, bank));
        shape[1] = bank_reads(4'd2, bank, 1, 3, slice_lanes(4'd2, 8'hf0, bank + 1));
        shape[2] = bank_reads(4'd3, bank, 2, 4, slice_lanes(4'd3, 8'h3c, order));
        for (int i = 0; i < 3; i++) begin
          items.push_back(shape[orders[order][i]]);
          at.push_back(i * (1 + (order + bank) % 2));
        end
        arbitration_case($sformatf("ages bank %0d order %0d", bank, order), items, at, 0);
      end
  endtask

  // slice 6 shared or not, with fillers on other banks moving the requests to other collectors
  task automatic arbitration_slice_six();
    for (int fillers = 0; fillers + 3 < collectors; fillers++)
      for (int variant = 0; variant < 6; variant++) begin
        int bank = (fillers + variant) % 4;
        int hold = variant < 3 ? 0 : 6 + 4 * fillers;
        request_item items [$];
        int at [$];
        for (int i = 0; i < fillers; i++) begin
          items.push_back(bank_reads(4'(8 + i), (bank + 1 + i % 3) % 4, 1, i, 16'hffff));
          at.push_back(i);
        end
        items.push_back(bank_reads(4'd4, bank, 3, 0, slice_lanes(4'd4, variant % 3 == 2 ? 8'hc0 : 8'h40, variant)));
        at.push_back(fillers);
        items.push_back(bank_reads(4'd5, bank, 1, 3, slice_lanes(4'd5, variant % 3 == 0 ? 8'h3f : 8'h0f, 0)));
        at.push_back(fillers + 1 + variant % 2);
        items.push_back(bank_reads(4'd6, bank, 1, 5, slice_lanes(4'd6, 8'h43, 1)));
        at.push_back(fillers + 2 + variant % 2);
        arbitration_case($sformatf("slice 6, %0d fillers, variant %0d", fillers, variant), items, at, hold);
      end
  endtask

  // three-read requests queued on one bank, later ones taking the collectors they leave
  task automatic arbitration_staircase();
    for (int bank = 0; bank < 4; bank++)
      for (int hogs = 1; hogs < collectors && hogs <= 8; hogs++)
        for (int delay = 3; delay <= 3 * hogs + 3; delay += 2) begin
          request_item items [$];
          int at [$];
          for (int i = 0; i < hogs; i++) begin
            items.push_back(bank_reads(4'(i), bank, 3, i, slice_lanes(4'(i), 8'h0f, i)));
            at.push_back(i);
          end
          items.push_back(bank_reads(4'(12 + delay % 4), bank, 1 + delay % 2, 5,
                                     slice_lanes(4'(12 + delay % 4), (delay / 2) % 3 == 0 ? 8'h3c : 8'hf0, 0)));
          at.push_back(hogs - 1 + delay);
          items.push_back(bank_reads(4'd9, bank, 1, 7, slice_lanes(4'd9, 8'hc0, 1)));
          at.push_back(hogs + delay);
          arbitration_case($sformatf("staircase bank %0d, %0d hogs, delay %0d", bank, hogs, delay), items, at, 0);
        end
  endtask

  // three-read requests queued on one bank, then one disjoint from the youngest of them only
  task automatic arbitration_youngest();
    for (int bank = 0; bank < 4; bank++)
      for (int hogs = 2; hogs <= collectors + 1; hogs++)
        for (int variant = 0; variant < 4; variant++) begin
          bit [7:0] common = variant % 2 == 0 ? 8'h0f : 8'hf0;
          bit [7:0] last = variant % 2 == 0 ? 8'h0f : 8'hc0;
          request_item items [$];
          int at [$];
          for (int i = 0; i < hogs; i++) begin
            bit [3:0] warp = 4'(i % 8);
            bit [7:0] slices = i == hogs - 1 ? last : common | ~common & (8'h11 << (i % 4));
            items.push_back(bank_reads(warp, bank, 3, i, slice_lanes(warp, slices, i)));
            at.push_back(i);
          end
          items.push_back(bank_reads(4'(8 + variant), bank, 1 + variant / 2, 6, slice_lanes(4'(8 + variant), ~common, 0)));
          at.push_back(hogs + variant / 2);
          arbitration_case($sformatf("youngest, bank %0d, %0d ahead, variant %0d", bank, hogs, variant), items, at, 0);
        end
  endtask

  // most collectors taken, with and without back-pressure, then two disjoint requests
  task automatic arbitration_occupancy();
    int holds [4] = '{0, 8, 12, 16};
    for (int bank = 0; bank < 4; bank++)
      for (int early = 4; early <= collectors; early++)
        for (int h = 0; h < 4; h++)
          for (int delay = 0; delay < 12; delay += 3) begin
            request_item items [$];
            int at [$];
            for (int i = 0; i < early; i++) begin
              items.push_back(bank_reads(4'(i), bank, 3, i, slice_lanes(4'(i), 8'h4f, i)));
              at.push_back(i);
            end
            items.push_back(bank_reads(4'(12 + h), bank, 1, 5, slice_lanes(4'(12 + h), 8'hb0, 0)));
            at.push_back(early + delay);
            items.push_back(bank_reads(4'(8 + h), bank, 1 + delay % 2, 6, slice_lanes(4'(8 + h), 8'h30, 1)));
            at.push_back(early + delay + 1 + h % 2);
            arbitration_case($sformatf("occupancy bank %0d, %0d early, hold %0d, delay %0d", bank, early, holds[h], delay),
                             items, at, holds[h]);
          end
  endtask

  function automatic bit [7:0] random_slices();
    bit [7:0] sets [10] = '{8'h0f, 8'hf0, 8'h3c, 8'hc3, 8'h33, 8'hcc, 8'h55, 8'haa, 8'h40, 8'hbf};
    case (stimulus.below(4))
      0: return 8'h01 << stimulus.below(8);
      1: return 8'(stimulus.word()) | 8'h01 << stimulus.below(8);
      default: return sets[stimulus.below(10)];
    endcase
  endfunction

  // random groups on one or two hot banks, some larger than the collectors under back-pressure
  task automatic arbitration_random(int count);
    for (int n = 0; n < count; n++) begin
      int size = stimulus.range(3, collectors + 2);
      int hot [2] = '{stimulus.below(4), stimulus.below(4)};
      int hold = stimulus.chance(50) ? stimulus.range(4, 30) : 0;
      int warps = stimulus.chance(40) ? 3 : 16;
      int edge_offset = 0;
      request_item items [$];
      int at [$];
      for (int i = 0; i < size; i++) begin
        bit [4:0] source [3];
        bit [3:0] warp = 4'(stimulus.below(warps));
        for (int o = 0; o < 3; o++)
          source[o] = {3'(stimulus.below(8)), 2'(stimulus.chance(75) ? hot[stimulus.below(2)] : stimulus.below(4))};
        items.push_back(make(warp, source[0], source[1], source[2], slice_lanes(warp, random_slices(), i)));
        at.push_back(edge_offset);
        edge_offset += stimulus.chance(60) ? 1 : stimulus.range(2, 5);
      end
      arbitration_case($sformatf("random group %0d", n), items, at, hold);
    end
  endtask

  // random crowds of three-read requests on one bank, then a few later ones
  task automatic arbitration_crowd(int count);
    for (int n = 0; n < count; n++) begin
      int bank = stimulus.below(4);
      int hogs = stimulus.range(6, 10);
      int late = stimulus.range(1, 4);
      int hold = stimulus.chance(50) ? stimulus.range(4, 24) : 0;
      int edge_offset = 0;
      request_item items [$];
      int at [$];
      for (int i = 0; i < hogs + late; i++) begin
        bit [3:0] warp = 4'(stimulus.below(stimulus.chance(50) ? 4 : 16));
        bit [7:0] slices = i < hogs ? 8'h0f | (8'h01 << stimulus.below(8))
                         : stimulus.chance(70) ? 8'hf0 & ~(8'h01 << stimulus.below(8)) : random_slices();
        int reads = i < hogs ? 3 : stimulus.range(1, 3);
        items.push_back(bank_reads(warp, bank, reads, stimulus.below(8), slice_lanes(warp, slices, i)));
        at.push_back(edge_offset);
        edge_offset += i < hogs ? 1 : stimulus.range(1, 8);
      end
      arbitration_case($sformatf("crowd %0d", n), items, at, hold);
    end
  endtask

  task automatic run_arbitration();
    int random_groups;
    int crowds;
    if (!$value$plusargs("groups=%d", random_groups)) random_groups = 120;
    if (!$value$plusargs("crowds=%d", crowds)) crowds = 60;
    power_up();
    for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), w < 8 ? w : stimulus.below(8));
    init_registers();
    arbitration_cases = 0;
    arbitration_skipped = 0;
    arbitration_pack = 1;
    foreach (counter_seen[c]) counter_seen[c] = 0;
    foreach (batch_expected[c]) batch_expected[c] = 0;
    batch_count = 0;
    batch_names = "";
    clear_counters();

    arbitration_ages();
    arbitration_slice_six();
    arbitration_staircase();
    arbitration_youngest();
    arbitration_occupancy();
    arbitration_random(random_groups);
    arbitration_crowd(crowds);

    // packing off
    arbitration_flush();
    control_write(ADDR_CTRL, 0);
    arbitration_pack = 0;
    arbitration_ages();
    arbitration_random(20);
    arbitration_flush();
    control_write(ADDR_CTRL, 1);
    arbitration_pack = 1;

    // after a core reset, from reset offsets and counters
    for (int round = 0; round < 3; round++) begin
      arbitration_flush();
      core_reset_pulse(cycle + 2, 3 + round);
      wait_core_reset_done();
      foreach (counter_seen[c]) counter_seen[c] = 0;
      arbitration_random(12);
    end
    arbitration_flush();

    $display("arbitration cases %0d, %0d without exact timing", arbitration_cases, arbitration_skipped);
    if (arbitration_skipped * 4 > arbitration_cases) fail("bench: fewer than three quarters of the arbitration cases were exact");
    pass();
  endtask

  // resets

  bit background;

  task automatic background_control();
    while (background) begin
      logic [31:0] value;
      wait_cycles(stimulus.range(5, 60));
      if (!background) break;
      case (stimulus.below(4))
        0: control_write(ADDR_OFFSET + 8'(stimulus.below(16)), stimulus.word());
        1: control_read(ADDR_OFFSET + 8'(stimulus.below(16)), value);
        2: control_read(ADDR_GRANTS, value);
        default: control_write(ADDR_CTRL, stimulus.word());
      endcase
    end
  endtask

  task automatic quiesce();
    background = 0;
    while (control_queue.size() > 0 || current != null) @(posedge clk);
    drain();
  endtask

  task automatic traffic_on();
    generator = GEN_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    request_percent = 80;
    beat_percent = 40;
    hot_warps = 16'hffff;
    if (!background) begin
      background = 1;
      fork
        background_control();
      join_none
    end
  endtask

  task automatic make_grants();
    for (int i = 0; i < 5; i++) send(converged_request(4'(stimulus.below(16))));
    drain();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    control_item access;
    control_item first;
    request_item item;
    longint length;
    int cfg_length;

    // random activity before any reset
    generator = GEN_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    request_percent = 60;
    beat_percent = 50;
    wait_cycles(150);
    generator = GEN_OFF;
    request_queue.delete();
    core_reset_pulse(cycle + 2, 4);
    control_reset_pulse(cfg_driven_edge + 1, 3);
    while (cycle < reset_to + 3 || cfg_cycle < cfg_reset_to + 3) @(posedge clk);
    read_config();
    init_registers();
    set_offsets_random();

    // core reset alone in traffic, at its minimum length
    traffic_on();
    for (int i = 0; i < 6; i++) begin
      wait_cycles(stimulus.range(60, 200));
      core_reset_pulse(cycle + 2, 3);
      wait_core_reset_done();
    end

    // control reset alone in traffic, at its minimum length
    for (int i = 0; i < 6; i++) begin
      wait_cycles(stimulus.range(20, 120));
      control_reset_pulse(cfg_driven_edge + 1, 3);
      wait_control_reset_done();
    end

    // both together
    for (int i = 0; i < 3; i++) begin
      wait_cycles(stimulus.range(20, 120));
      core_reset_pulse(cycle + 2, 3 + stimulus.below(4));
      control_reset_pulse(cfg_driven_edge + 1, 3);
      wait_core_reset_done();
      wait_control_reset_done();
    end
    quiesce();

    // a request offered through the reset is taken at E+2
    for (int i = 0; i < 3; i++) begin
      ready_mode = READY_LOW;
      for (int k = 0; k < 14; k++) send(converged_request(4'(stimulus.below(16))));
      wait_cycles(30);
      request_queue.delete();
      item = offer;
      if (item == null) fail("bench: no request left waiting under back-pressure");
      core_reset_pulse(cycle + 2, 3 + i);

      // bnd_ready rises while the reset is active
      wait_edge(reset_from + 3);
      ready_mode = READY_HIGH;
      while (item.accepted < 0) @(posedge clk);
      if (item.accepted != reset_to + 2) fail($sformatf("request waiting through the reset accepted at edge %0d, E+2 is %0d", item.accepted, reset_to + 2));
      drain();
    end

    // core reset in each clk cycle of a control write and of a control read
    control_write(ADDR_OFFSET + 8'd3, 5);
    access = control_post(1, ADDR_OFFSET + 8'd3, 2);
    control_wait_done(access);
    length = access.end_cycle - access.begin_cycle + 4;
    for (longint k = 0; k <= length; k++) begin
      control_write(ADDR_OFFSET + 8'd3, 5);
      control_write(ADDR_CTRL, 1);
      access = control_post(1, k % 2 == 0 ? ADDR_OFFSET + 8'd3 : ADDR_CTRL, k % 2 == 0 ? 2 : 0);
      while (!access.started) @(posedge clk);
      core_reset_pulse(access.begin_cycle + 2 + k, 3);
      control_wait_done(access);
      wait_core_reset_done();
      control_read(ADDR_OFFSET + 8'd3, value);
      control_read(ADDR_CTRL, value);
    end
    for (longint k = 0; k <= length; k++) begin
      longint grants;
      make_grants();
      grants = model.settled_grants();
      control_write(ADDR_OFFSET + 8'd3, 5);
      access = control_post(0, k % 2 == 0 ? ADDR_GRANTS : ADDR_OFFSET + 8'd3, 0);
      while (!access.started) @(posedge clk);
      core_reset_pulse(access.begin_cycle + 2 + k, 3);
      control_wait_done(access);
      if (k % 2 == 0 && access.rdata !== 32'(grants) && access.rdata !== 0)
        fail($sformatf("GRANTS read across a core reset returned %h, neither %h nor 0", access.rdata, grants));
      wait_core_reset_done();
      expect_read(ADDR_OFFSET + 8'd3, 0, "OFFSET after a core reset");
    end

    // control reset in each cfg_clk cycle of a write and of a read, then an access at E+2
    cfg_length = 12;
    for (int k = 0; k < 2 * cfg_length; k++) begin
      control_write(ADDR_OFFSET + 8'd5, 1);
      access = control_post(k < cfg_length, ADDR_OFFSET + 8'd5, 6);
      while (!access.started) @(posedge clk);
      control_reset_pulse(access.begin_cfg_edge + 1 + k % cfg_length, 3);
      while (cfg_driven_edge < cfg_reset_from) @(posedge clk);
      first = control_post(0, ADDR_OFFSET + 8'd5, 0);
      control_wait_done(first);
      if (first.begin_cfg_edge != cfg_reset_to + 2)
        fail($sformatf("bench: access after the control reset began at cfg edge %0d, E+2 is %0d", first.begin_cfg_edge, cfg_reset_to + 2));
      control_read(ADDR_OFFSET + 8'd5, value);
    end

    // a control access during the core reset waits and sees reset values
    for (int i = 0; i < 3; i++) begin
      control_write(ADDR_OFFSET + 8'd7, 6);
      control_write(ADDR_CTRL, 0);
      core_reset_pulse(cycle + 2, 3 + 4 * i);
      wait_edge(reset_from + 3);
      access = control_post(0, ADDR_OFFSET + 8'd7, 0);
      control_wait_done(access);
      if (access.rdata !== 0) fail($sformatf("OFFSET[7] read during the core reset returned %h, the reset value is 0", access.rdata));
      expect_read(ADDR_CTRL, 1, "CTRL after a core reset");
      wait_core_reset_done();
    end

    // requests and results in traffic after all of it
    traffic_on();
    wait_cycles(600);
    quiesce();
    pass();
  endtask

  // watchdog

  initial begin : watchdog
    real limit_ns;
    wait (clocks_ready);
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 400000.0;
    #(limit_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
  end

  initial begin : main
    setup();
    wait_cycles(1);
    case (test)
      "converged": run_converged();
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "hazards": run_hazards();
      "csr": run_csr();
      "resets": run_resets();
      "arbitration": run_arbitration();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
