package pcrf_model_pkg;

  localparam int NUM_WARPS = 16;
  localparam int NUM_REGS = 32;
  localparam int NUM_SLICES = 8;
  localparam int NUM_LANES = 16;
  localparam int NUM_COUNTERS = 6;
  localparam int MAX_ALTERNATIVES = 8;

  localparam bit [7:0] ADDR_CTRL = 8'h00;
  localparam bit [7:0] ADDR_CONFIG = 8'h01;
  localparam bit [7:0] ADDR_OFFSET = 8'h10;
  localparam bit [7:0] ADDR_CONFLICT = 8'h20;
  localparam bit [7:0] ADDR_GRANTS = 8'h24;
  localparam bit [7:0] ADDR_PACKED = 8'h25;

  localparam int COUNTER_GRANTS = 4;
  localparam int COUNTER_PACKED = 5;

  // a counter may show an increment this many edges after the bundle that caused it
  localparam longint COUNT_LAG = 4;

  // one lane pair as stored in one physical slice
  typedef struct packed {
    bit [1:0] known;
    bit [63:0] value;
  } pair_t;

  typedef struct packed {
    bit [7:0] slot;
    pair_t held;
  } candidate_t;

  class pcrf_request;
    int unsigned serial;
    bit [12:0] tag;
    bit [3:0] warp;
    bit [4:0] source [3];
    bit [15:0] mask;
    longint accepted;
    longint offered;
    bit dropped;
    int alternatives;
    bit [2:0] offset [MAX_ALTERNATIVES];
    int reads;
    bit [3:0] banks;
    bit partial;
    logic [511:0] seen [3];

    // one queue of tagged entries, since some simulators mishandle arrays of queues in objects
    candidate_t candidate [$];

    function int slot(int alt, int operand, int pair);
      return (alt * 3 + operand) * NUM_SLICES + pair;
    endfunction

    function void add(int alt, int operand, int pair, pair_t held);
      candidate_t entry;
      entry.slot = 8'(slot(alt, operand, pair));
      entry.held = held;
      candidate.push_back(entry);
    endfunction
  endclass

  class pcrf_model;

    // register file by warp, register and physical slice
    pair_t store [NUM_WARPS][NUM_REGS][NUM_SLICES];

    // control registers as sets of possible values
    bit [7:0] offset_may [NUM_WARPS];
    bit [1:0] pack_may;
    longint pack_last_on;
    int collectors;

    longint now;
    int unsigned serial;
    int unsigned dropped;
    pcrf_request waiting [$];
    pcrf_request history [$];

    // control access in flight
    bit busy;
    bit busy_write;
    bit [7:0] busy_addr;
    bit [31:0] busy_data;
    longint busy_start;
    bit busy_reset;
    bit [7:0] busy_may;
    longint busy_lo;
    longint busy_hi;
    bit busy_unsettled;
    int busy_clears;

    // the last clear of each counter lies between lo and hi
    longint clear_lo [NUM_COUNTERS];
    longint clear_hi [NUM_COUNTERS];
    bit clear_unsettled [NUM_COUNTERS];
    int clears [NUM_COUNTERS];
    longint last_value [NUM_COUNTERS];
    int last_clears [NUM_COUNTERS];
    bit last_valid [NUM_COUNTERS];

    function new();
      foreach (store[w, r, s]) store[w][r][s] = '0;
      foreach (offset_may[w]) offset_may[w] = 8'h01;
      pack_may = 2'b10;
      pack_last_on = 0;
      collectors = -1;
      now = 0;
      serial = 0;
      dropped = 0;
      busy = 0;
      busy_reset = 0;
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        clear_lo[c] = 0;
        clear_hi[c] = 0;
        clear_unsettled[c] = 0;
        clears[c] = 0;
        last_valid[c] = 0;
      end
    endfunction

    function void set_edge(longint edge_number);
      now = edge_number;
    endfunction

    function int outstanding();
      return waiting.size();
    endfunction

    function int warp_outstanding(bit [3:0] warp);
      int count = 0;
      foreach (waiting[i]) if (waiting[i].warp == warp) count++;
      return count;
    endfunction

    function bit offset_settled(bit [3:0] warp);
      return $countones(offset_may[warp]) == 1;
    endfunction

    function int offset_value(bit [3:0] warp);
      for (int v = 0; v < 8; v++) if (offset_may[warp][v]) return v;
      return 0;
    endfunction

    function bit pack_settled();
      return $countones(pack_may) == 1;
    endfunction

    // result beats

    function void result_beat(bit [3:0] warp, bit [4:0] register, bit [511:0] data, bit [15:0] mask);
      bit settled = offset_settled(warp);
      if (mask == 0) return;
      for (int offset = 0; offset < 8; offset++) begin
        if (!offset_may[warp][offset]) continue;
        for (int pair = 0; pair < NUM_SLICES; pair++) begin
          bit [1:0] lanes = mask[2*pair +: 2];
          int slice = (pair + offset) % NUM_SLICES;
          pair_t held;
          if (lanes == 0) continue;
          held = store[warp][register][slice];

          // under an unsettled offset the lanes may or may not have been written here
          if (settled) begin
            if (lanes[0]) held.value[31:0] = data[64*pair +: 32];
            if (lanes[1]) held.value[63:32] = data[64*pair + 32 +: 32];
            held.known |= lanes;
          end else begin
            held.known &= ~lanes;
          end
          store[warp][register][slice] = held;
          note_write(warp, register, slice, held);
        end
      end
    endfunction

    local function void note_write(bit [3:0] warp, bit [4:0] register, int slice, pair_t held);
      foreach (waiting[i]) begin
        pcrf_request request = waiting[i];
        if (request.warp != warp) continue;
        for (int alt = 0; alt < request.alternatives; alt++) begin
          int pair = (slice - int'(request.offset[alt]) + NUM_SLICES) % NUM_SLICES;
          for (int operand = 0; operand < 3; operand++)
            if (request.source[operand] == register) request.add(alt, operand, pair, held);
        end
      end
    endfunction

    // directed checks outside the model may settle a register themselves
    function void forget(bit [3:0] warp, bit [4:0] register);
      for (int slice = 0; slice < NUM_SLICES; slice++) store[warp][register][slice].known = 2'b00;
    endfunction

    function void poke(bit [3:0] warp, bit [4:0] register, bit [511:0] data, bit [15:0] mask, int offset);
      for (int pair = 0; pair < NUM_SLICES; pair++) begin
        int slice = (pair + offset) % NUM_SLICES;
        if (mask[2*pair]) store[warp][register][slice].value[31:0] = data[64*pair +: 32];
        if (mask[2*pair+1]) store[warp][register][slice].value[63:32] = data[64*pair + 32 +: 32];
        store[warp][register][slice].known |= mask[2*pair +: 2];
      end
    endfunction

    function bit [511:0] lane_view(bit [3:0] warp, bit [4:0] register, int offset);
      bit [511:0] data;
      for (int pair = 0; pair < NUM_SLICES; pair++) data[64*pair +: 64] = store[warp][register][(pair + offset) % NUM_SLICES].value;
      return data;
    endfunction

    function bit [15:0] known_view(bit [3:0] warp, bit [4:0] register, int offset);
      bit [15:0] known;
      for (int pair = 0; pair < NUM_SLICES; pair++) known[2*pair +: 2] = store[warp][register][(pair + offset) % NUM_SLICES].known;
      return known;
    endfunction

    // requests

    function pcrf_request accept(bit [12:0] tag, bit [3:0] warp, bit [4:0] source0, bit [4:0] source1,
                                 bit [4:0] source2, bit [15:0] mask);
      pcrf_request request = new;
      bit [7:0] pairs;
      request.serial = serial++;
      request.tag = tag;
      request.warp = warp;
      request.source[0] = source0;
      request.source[1] = source1;
      request.source[2] = source2;
      request.mask = mask;
      request.accepted = now;
      request.offered = -1;
      request.dropped = 0;
      request.alternatives = 0;
      for (int offset = 0; offset < 8; offset++)
        if (offset_may[warp][offset] && request.alternatives < MAX_ALTERNATIVES) request.offset[request.alternatives++] = offset[2:0];

      // snapshot at acceptance
      for (int alt = 0; alt < request.alternatives; alt++)
        for (int operand = 0; operand < 3; operand++)
          for (int pair = 0; pair < NUM_SLICES; pair++)
            request.add(alt, operand, pair, store[warp][request.source[operand]][(pair + request.offset[alt]) % NUM_SLICES]);

      // bank reads, one per distinct register
      for (int pair = 0; pair < NUM_SLICES; pair++) pairs[pair] = |mask[2*pair +: 2];
      request.reads = 0;
      request.banks = 0;
      if (mask != 0) begin
        for (int operand = 0; operand < 3; operand++) begin
          bit repeated = 0;
          for (int earlier = 0; earlier < operand; earlier++) if (request.source[earlier] == request.source[operand]) repeated = 1;
          if (!repeated) request.reads++;
          request.banks[request.source[operand][1:0]] = 1;
        end
      end
      request.partial = pairs != 8'h00 && pairs != 8'hff;

      waiting.push_back(request);
      history.push_back(request);
      return request;
    endfunction

    local function bit fits(pair_t held, logic [63:0] actual, bit [1:0] lanes);
      for (int half = 0; half < 2; half++)
        if (lanes[half] && held.known[half] && actual[32*half +: 32] !== held.value[32*half +: 32]) return 0;
      return 1;
    endfunction

    // one alternative offset must explain every active lane pair of every operand
    local function int matching_alternative(pcrf_request request, logic [511:0] data [3], bit [15:0] mask);
      bit [MAX_ALTERNATIVES * 3 * NUM_SLICES - 1:0] found = '0;
      foreach (request.candidate[k]) begin
        int index = request.candidate[k].slot;
        int operand = (index / NUM_SLICES) % 3;
        int pair = index % NUM_SLICES;
        if (!found[index] && fits(request.candidate[k].held, data[operand][64*pair +: 64], mask[2*pair +: 2])) found[index] = 1;
      end
      for (int alt = 0; alt < request.alternatives; alt++) begin
        bit whole = 1;
        for (int operand = 0; operand < 3; operand++)
          for (int pair = 0; pair < NUM_SLICES; pair++)
            if (mask[2*pair +: 2] != 0 && !found[request.slot(alt, operand, pair)]) whole = 0;
        if (whole) return alt;
      end
      return -1;
    endfunction

    local function string first_mismatch(pcrf_request request, logic [511:0] data [3], bit [15:0] mask);
      for (int operand = 0; operand < 3; operand++) begin
        for (int pair = 0; pair < NUM_SLICES; pair++) begin
          bit found = 0;
          string seen = "";
          if (mask[2*pair +: 2] == 0) continue;
          foreach (request.candidate[k]) begin
            if (request.candidate[k].slot != request.slot(0, operand, pair)) continue;
            seen = {seen, $sformatf(" %016h/%b", request.candidate[k].held.value, request.candidate[k].held.known)};
            if (fits(request.candidate[k].held, data[operand][64*pair +: 64], mask[2*pair +: 2])) found = 1;
          end
          if (!found)
            return $sformatf("operand %0d (r%0d) lane pair %0d is %016h, expected one of%s (offset %0d)",
                             operand, request.source[operand], pair, data[operand][64*pair +: 64], seen, request.offset[0]);
        end
      end
      return "a mixture of offsets";
    endfunction

    function bit check_bundle(longint first_offer, logic [12:0] tag, logic [15:0] mask,
                              logic [511:0] source0, logic [511:0] source1, logic [511:0] source2, output string why);
      logic [511:0] data [3];
      pcrf_request request;
      int index = -1;
      data[0] = source0;
      data[1] = source1;
      data[2] = source2;
      why = "";

      foreach (waiting[i]) if (waiting[i].tag === tag) begin
        index = i;
        break;
      end
      if (index < 0) begin
        why = $sformatf("bundle with tag %h matches no waiting request", tag);
        return 0;
      end
      request = waiting[index];

      // warp order
      for (int i = 0; i < index; i++)
        if (waiting[i].warp == request.warp) begin
          why = $sformatf("bundle tag %h of warp %0d overtakes tag %h accepted at edge %0d", tag, request.warp,
                          waiting[i].tag, waiting[i].accepted);
          return 0;
        end

      if (mask !== request.mask) begin
        why = $sformatf("bundle tag %h has mask %h, request had %h", tag, mask, request.mask);
        return 0;
      end

      if (matching_alternative(request, data, request.mask) < 0) begin
        why = $sformatf("bundle tag %h warp %0d accepted at edge %0d: %s", tag, request.warp, request.accepted,
                        first_mismatch(request, data, request.mask));
        return 0;
      end

      // operands naming one register agree in every active lane
      for (int a = 0; a < 3; a++)
        for (int b = a + 1; b < 3; b++)
          if (request.source[a] == request.source[b])
            for (int lane = 0; lane < NUM_LANES; lane++)
              if (request.mask[lane] && data[a][32*lane +: 32] !== data[b][32*lane +: 32]) begin
                why = $sformatf("bundle tag %h operands %0d and %0d both name r%0d but differ in lane %0d (%h, %h)", tag, a, b,
                                request.source[a], lane, data[a][32*lane +: 32], data[b][32*lane +: 32]);
                return 0;
              end

      request.offered = first_offer;
      request.seen = data;
      waiting.delete(index);
      return 1;
    endfunction

    function pcrf_request find(bit [12:0] tag);
      foreach (waiting[i]) if (waiting[i].tag == tag) return waiting[i];
      return null;
    endfunction

    // core reset, for every edge at which the internal reset is active

    function void core_reset(bit first);
      if (first) begin
        foreach (waiting[i]) begin
          waiting[i].dropped = 1;
          waiting[i].offered = now;
          dropped++;
        end
        waiting.delete();
      end
      foreach (offset_may[w]) offset_may[w] = 8'h01;
      set_pack(2'b10);
      if (busy) begin
        busy_reset = 1;
        if (busy_write && busy_addr == ADDR_CTRL) set_pack(pack_may | (2'b01 << busy_data[0]));
        if (busy_write && busy_addr >= ADDR_OFFSET && busy_addr < ADDR_OFFSET + NUM_WARPS)
          offset_may[busy_addr - ADDR_OFFSET] |= 8'h01 << busy_data[2:0];
      end
      for (int c = 0; c < NUM_COUNTERS; c++) certain_clear(c, now, now);
    endfunction

    local function void set_pack(bit [1:0] may);
      if (pack_may[1]) pack_last_on = now;
      pack_may = may;
    endfunction

    local function bit pack_seen_since(longint edge_number);
      return pack_may[1] || pack_last_on >= edge_number;
    endfunction

    local function void certain_clear(int c, longint from, longint till);
      if (from > clear_lo[c]) clear_lo[c] = from;
      if (till > clear_hi[c]) clear_hi[c] = till;
      clears[c]++;
    endfunction

    local function int counter_index(bit [7:0] address);
      if (address >= ADDR_CONFLICT && address < ADDR_CONFLICT + 4) return address - ADDR_CONFLICT;
      if (address == ADDR_GRANTS) return COUNTER_GRANTS;
      if (address == ADDR_PACKED) return COUNTER_PACKED;
      return -1;
    endfunction

    // control accesses, from the rise of cfg_req to the rise of cfg_ack

    function void control_begin(bit write, bit [7:0] address, bit [31:0] data);
      int c = counter_index(address);
      busy = 1;
      busy_write = write;
      busy_addr = address;
      busy_data = data;
      busy_start = now;
      busy_reset = 0;
      if (write) begin
        if (address == ADDR_CTRL) set_pack(pack_may | (2'b01 << data[0]));
        if (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_WARPS) offset_may[address - ADDR_OFFSET] |= 8'h01 << data[2:0];
      end else begin
        if (address == ADDR_CTRL) busy_may = {6'b0, pack_may};
        if (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_WARPS) busy_may = offset_may[address - ADDR_OFFSET];
        if (c >= 0) begin
          busy_lo = clear_lo[c];
          busy_hi = clear_hi[c];
          busy_unsettled = clear_unsettled[c];
          busy_clears = clears[c];
        end
      end
    endfunction

    // the control reset abandons the access in flight and leaves the registers as they are
    function void control_reset();
      int c = counter_index(busy_addr);
      if (!busy) return;
      busy = 0;

      // an abandoned write may or may not have been performed
      if (busy_write && c >= 0) begin
        clear_unsettled[c] = 1;
        clears[c]++;
      end
    endfunction

    function bit control_end(logic [31:0] rdata, output string why);
      int c = counter_index(busy_addr);
      bit ok = 1;
      why = "";
      if (!busy) begin
        why = "cfg_ack rose with no access in progress";
        return 0;
      end
      busy = 0;

      // a clear abandoned by a control reset is settled once a later access is acknowledged
      for (int k = 0; k < NUM_COUNTERS; k++)
        if (clear_unsettled[k]) begin
          clear_unsettled[k] = 0;
          if (now > clear_hi[k]) clear_hi[k] = now;
        end

      if (busy_write) begin
        if (busy_addr == ADDR_CTRL) set_pack(busy_reset ? (2'b10 | (2'b01 << busy_data[0])) : (2'b01 << busy_data[0]));
        if (busy_addr >= ADDR_OFFSET && busy_addr < ADDR_OFFSET + NUM_WARPS)
          offset_may[busy_addr - ADDR_OFFSET] = (8'h01 << busy_data[2:0]) | (busy_reset ? 8'h01 : 8'h00);
        if (c >= 0) certain_clear(c, busy_start, now);
        return 1;
      end

      if (busy_addr == ADDR_CTRL || (busy_addr >= ADDR_OFFSET && busy_addr < ADDR_OFFSET + NUM_WARPS)) begin
        bit [7:0] may = busy_may;
        int width = busy_addr == ADDR_CTRL ? 1 : 3;
        if (busy_reset) may |= busy_addr == ADDR_CTRL ? 8'h02 : 8'h01;
        if ($isunknown(rdata) || (rdata >> width) != 0 || !may[rdata[2:0] & ((1 << width) - 1)]) begin
          why = $sformatf("read of address %h returned %h, allowed values %b", busy_addr, rdata, may);
          return 0;
        end
        if (!busy_reset) begin
          if (busy_addr == ADDR_CTRL) set_pack(2'b01 << rdata[0]);
          else offset_may[busy_addr - ADDR_OFFSET] = 8'h01 << rdata[2:0];
        end
        return 1;
      end

      if (busy_addr == ADDR_CONFIG) begin
        if ($isunknown(rdata) || rdata[31:4] != 0 || rdata[3:0] < 2 || rdata[3:0] > 8) begin
          why = $sformatf("CONFIG reads %h, NUM_COLLECTORS must lie in 2 to 8 with bits [31:4] zero", rdata);
          return 0;
        end
        if (collectors >= 0 && rdata != collectors) begin
          why = $sformatf("CONFIG reads %h, earlier %h", rdata, collectors);
          return 0;
        end
        collectors = rdata;
        return 1;
      end

      if (c >= 0) begin
        longint lower, upper;
        counter_bounds(c, lower, upper);
        if ($isunknown(rdata) || rdata < lower || rdata > upper) begin
          why = $sformatf("counter at address %h reads %0d, expected %0d to %0d", busy_addr, rdata, lower, upper);
          ok = 0;
        end else if (last_valid[c] && last_clears[c] == busy_clears && busy_clears == clears[c] && !busy_reset && rdata < last_value[c]) begin
          why = $sformatf("counter at address %h fell from %0d to %0d with no clear", busy_addr, last_value[c], rdata);
          ok = 0;
        end
        last_value[c] = rdata;
        last_clears[c] = clears[c];
        last_valid[c] = !busy_reset && busy_clears == clears[c];
        prune();
        return ok;
      end

      if (rdata !== 32'h0) begin
        why = $sformatf("unmapped address %h reads %h", busy_addr, rdata);
        return 0;
      end
      return 1;
    endfunction

    // bounds for a counter read performed between busy_start and now
    local function void counter_bounds(int c, output longint lower, output longint upper);
      longint lo = busy_lo;
      longint hi = busy_unsettled ? now : busy_hi;
      longint sure = 0;
      longint maybe = 0;
      bit partial = 0;
      bit bank = 0;
      foreach (history[i]) begin
        pcrf_request request = history[i];
        bit in_upper = request.accepted <= now && (request.offered < 0 || request.offered + COUNT_LAG >= lo);
        bit in_lower = !request.dropped && request.offered >= 0 && request.accepted > hi && request.offered + COUNT_LAG < busy_start;
        if (in_upper) begin
          maybe += request.reads;
          if (request.reads > 0 && request.partial) partial = 1;
          if (c < 4 && request.reads > 0 && request.banks[c]) bank = 1;
        end
        if (in_lower) sure += request.reads;
      end
      if (busy_reset) sure = 0;
      if (c == COUNTER_GRANTS) begin
        lower = sure;
        upper = maybe;
      end else if (c == COUNTER_PACKED) begin
        lower = 0;
        upper = partial && pack_seen_since(lo - COUNT_LAG) ? maybe : 0;
      end else begin
        lower = 0;
        upper = bank ? now - lo + COUNT_LAG : 0;
      end
    endfunction

    // grants of every request that has left since the last clear, for quiescent checks
    function longint settled_grants();
      longint sum = 0;
      foreach (history[i])
        if (!history[i].dropped && history[i].offered >= 0 && history[i].accepted > clear_hi[COUNTER_GRANTS]) sum += history[i].reads;
      return sum;
    endfunction

    local function void prune();
      longint oldest = clear_lo[0];
      for (int c = 1; c < NUM_COUNTERS; c++) if (clear_lo[c] < oldest) oldest = clear_lo[c];
      while (history.size() > 0 && history[0].offered >= 0 && history[0].offered + COUNT_LAG < oldest - 1) void'(history.pop_front());
    endfunction

  endclass

  // Grant order and offer edges as the interface specification, section Arbitration, fixes them.
  // It holds for directed runs with non-empty masks, bnd_ready high from one edge on and a free
  // collector at every acceptance.
  class pcrf_timing;
    longint accepted [$];
    bit [3:0] warp [$];
    bit [3:0][3:0] pending [$];
    bit [7:0] slices [$];
    longint last_grant [$];
    longint ready [$];
    longint offered [$];
    longint transfer [$];
    longint grants;
    longint second_grants;
    longint conflict [4];

    function void add(longint edge_number, bit [3:0] request_warp, bit [4:0] source0, bit [4:0] source1,
                      bit [4:0] source2, bit [15:0] mask, int offset);
      bit [4:0] source [3] = '{source0, source1, source2};
      bit [3:0][3:0] reads = '0;
      bit [7:0] used = 0;
      for (int operand = 0; operand < 3; operand++) begin
        bit repeated = 0;
        for (int earlier = 0; earlier < operand; earlier++) if (source[earlier] == source[operand]) repeated = 1;
        if (!repeated && mask != 0) reads[source[operand][1:0]] = reads[source[operand][1:0]] + 4'd1;
      end
      for (int pair = 0; pair < NUM_SLICES; pair++) if (mask[2*pair +: 2] != 0) used[(pair + offset) % NUM_SLICES] = 1;
      accepted.push_back(edge_number);
      warp.push_back(request_warp);
      pending.push_back(reads);
      slices.push_back(used);
      last_grant.push_back(-1);
      ready.push_back(-1);
      offered.push_back(-1);
      transfer.push_back(-1);
    endfunction

    function int size();
      return accepted.size();
    endfunction

    local function int left(int i);
      return int'(pending[i][0]) + int'(pending[i][1]) + int'(pending[i][2]) + int'(pending[i][3]);
    endfunction

    // requests are added in acceptance order, so the index is the age
    function void predict(bit pack_enable, longint ready_from);
      int count = accepted.size();
      int remaining = 0;
      longint k;
      longint free_from;
      grants = 0;
      second_grants = 0;
      foreach (conflict[b]) conflict[b] = 0;
      if (count == 0) return;

      // a request competes from the cycle after the edge that follows its acceptance
      for (int i = 0; i < count; i++) remaining += left(i);
      k = accepted[0] + 1;
      while (remaining > 0) begin
        for (int b = 0; b < 4; b++) begin
          int first = -1;
          int second = -1;
          bit still = 0;
          for (int i = 0; i < count; i++) begin
            if (accepted[i] + 1 > k || pending[i][b] == 0) continue;
            if (first < 0) first = i;
            else if (second < 0 && pack_enable && (slices[i] & slices[first]) == 0) second = i;
          end
          if (first < 0) continue;
          pending[first][b] = pending[first][b] - 4'd1;
          last_grant[first] = k;
          grants++;
          remaining--;
          if (second >= 0) begin
            pending[second][b] = pending[second][b] - 4'd1;
            last_grant[second] = k;
            grants++;
            second_grants++;
            remaining--;
          end
          for (int i = 0; i < count; i++) if (accepted[i] + 1 <= k && pending[i][b] != 0) still = 1;
          if (still) conflict[b]++;
        end
        k++;
      end

      // one bundle offered at a time, the oldest landed one with no older one of its warp left
      for (int i = 0; i < count; i++) ready[i] = last_grant[i] < 0 ? accepted[i] : last_grant[i] + 5;
      free_from = accepted[0];
      for (int served = 0; served < count; served++) begin
        longint edge_number = free_from;
        int chosen = -1;
        while (chosen < 0) begin
          for (int i = 0; i < count && chosen < 0; i++) begin
            bit behind = 0;
            if (offered[i] >= 0 || ready[i] > edge_number) continue;
            for (int j = 0; j < i; j++) if (offered[j] < 0 && warp[j] == warp[i]) behind = 1;
            if (!behind) chosen = i;
          end
          if (chosen < 0) edge_number++;
        end
        offered[chosen] = edge_number;
        transfer[chosen] = edge_number + 1 > ready_from ? edge_number + 1 : ready_from;
        free_from = transfer[chosen];
      end
    endfunction

    // collectors still held when request i enters, a bundle giving up its collector the cycle before its offer,
    // as min(1, NUM_COLLECTORS/4) bundles per cycle at a latency of 6 requires
    function int held(int i);
      int count = 0;
      for (int j = 0; j < i; j++) if (offered[j] - 1 > accepted[i] + 1) count++;
      return count;
    endfunction
  endclass

endpackage
