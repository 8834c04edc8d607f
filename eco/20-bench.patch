diff -ruN a/model/pcrf_model.sv b/model/pcrf_model.sv
--- a/model/pcrf_model.sv
+++ b/model/pcrf_model.sv
@@ -9,6 +9,7 @@
 
   localparam bit [7:0] ADDR_CTRL = 8'h00;
   localparam bit [7:0] ADDR_CONFIG = 8'h01;
+  localparam bit [7:0] ADDR_AGE_LIMIT = 8'h02;
   localparam bit [7:0] ADDR_OFFSET = 8'h10;
   localparam bit [7:0] ADDR_CONFLICT = 8'h20;
   localparam bit [7:0] ADDR_GRANTS = 8'h24;
@@ -17,6 +18,9 @@
   localparam int COUNTER_GRANTS = 4;
   localparam int COUNTER_PACKED = 5;
 
+  localparam int AGE_LIMIT_RESET = 4;
+  localparam int AGE_MAX = 7;
+
   // a counter may show an increment this many edges after the bundle that caused it
   localparam longint COUNT_LAG = 4;
 
@@ -71,6 +75,7 @@
     bit [7:0] offset_may [NUM_WARPS];
     bit [1:0] pack_may;
     longint pack_last_on;
+    bit [7:0] age_limit_may;
     int collectors;
 
     longint now;
@@ -106,6 +111,7 @@
       foreach (offset_may[w]) offset_may[w] = 8'h01;
       pack_may = 2'b10;
       pack_last_on = 0;
+      age_limit_may = 8'h01 << AGE_LIMIT_RESET;
       collectors = -1;
       now = 0;
       serial = 0;
@@ -148,6 +154,15 @@
       return $countones(pack_may) == 1;
     endfunction
 
+    function bit age_limit_settled();
+      return $countones(age_limit_may) == 1;
+    endfunction
+
+    function int age_limit_value();
+      for (int v = 0; v < 8; v++) if (age_limit_may[v]) return v;
+      return 0;
+    endfunction
+
     // result beats
 
     function void result_beat(bit [3:0] warp, bit [4:0] register, bit [511:0] data, bit [15:0] mask);
@@ -377,9 +392,11 @@
       end
       foreach (offset_may[w]) offset_may[w] = 8'h01;
       set_pack(2'b10);
+      age_limit_may = 8'h01 << AGE_LIMIT_RESET;
       if (busy) begin
         busy_reset = 1;
         if (busy_write && busy_addr == ADDR_CTRL) set_pack(pack_may | (2'b01 << busy_data[0]));
+        if (busy_write && busy_addr == ADDR_AGE_LIMIT) age_limit_may |= 8'h01 << busy_data[2:0];
         if (busy_write && busy_addr >= ADDR_OFFSET && busy_addr < ADDR_OFFSET + NUM_WARPS)
           offset_may[busy_addr - ADDR_OFFSET] |= 8'h01 << busy_data[2:0];
       end
@@ -420,9 +437,11 @@
       busy_reset = 0;
       if (write) begin
         if (address == ADDR_CTRL) set_pack(pack_may | (2'b01 << data[0]));
+        if (address == ADDR_AGE_LIMIT) age_limit_may |= 8'h01 << data[2:0];
         if (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_WARPS) offset_may[address - ADDR_OFFSET] |= 8'h01 << data[2:0];
       end else begin
         if (address == ADDR_CTRL) busy_may = {6'b0, pack_may};
+        if (address == ADDR_AGE_LIMIT) busy_may = age_limit_may;
         if (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_WARPS) busy_may = offset_may[address - ADDR_OFFSET];
         if (c >= 0) begin
           busy_lo = clear_lo[c];
@@ -465,22 +484,25 @@
 
       if (busy_write) begin
         if (busy_addr == ADDR_CTRL) set_pack(busy_reset ? (2'b10 | (2'b01 << busy_data[0])) : (2'b01 << busy_data[0]));
+        if (busy_addr == ADDR_AGE_LIMIT)
+          age_limit_may = (8'h01 << busy_data[2:0]) | (busy_reset ? 8'h01 << AGE_LIMIT_RESET : 8'h00);
         if (busy_addr >= ADDR_OFFSET && busy_addr < ADDR_OFFSET + NUM_WARPS)
           offset_may[busy_addr - ADDR_OFFSET] = (8'h01 << busy_data[2:0]) | (busy_reset ? 8'h01 : 8'h00);
         if (c >= 0) certain_clear(c, busy_start, now);
         return 1;
       end
 
-      if (busy_addr == ADDR_CTRL || (busy_addr >= ADDR_OFFSET && busy_addr < ADDR_OFFSET + NUM_WARPS)) begin
+      if (busy_addr == ADDR_CTRL || busy_addr == ADDR_AGE_LIMIT || (busy_addr >= ADDR_OFFSET && busy_addr < ADDR_OFFSET + NUM_WARPS)) begin
         bit [7:0] may = busy_may;
         int width = busy_addr == ADDR_CTRL ? 1 : 3;
-        if (busy_reset) may |= busy_addr == ADDR_CTRL ? 8'h02 : 8'h01;
+        if (busy_reset) may |= busy_addr == ADDR_CTRL ? 8'h02 : busy_addr == ADDR_AGE_LIMIT ? 8'h01 << AGE_LIMIT_RESET : 8'h01;
         if ($isunknown(rdata) || (rdata >> width) != 0 || !may[rdata[2:0] & ((1 << width) - 1)]) begin
           why = $sformatf("read of address %h returned %h, allowed values %b", busy_addr, rdata, may);
           return 0;
         end
         if (!busy_reset) begin
           if (busy_addr == ADDR_CTRL) set_pack(2'b01 << rdata[0]);
+          else if (busy_addr == ADDR_AGE_LIMIT) age_limit_may = 8'h01 << rdata[2:0];
           else offset_may[busy_addr - ADDR_OFFSET] = 8'h01 << rdata[2:0];
         end
         return 1;
@@ -571,18 +593,29 @@
 
   endclass
 
-  // Grant order and offer edges as the interface specification, section Arbitration, fixes them.
+  // Grant order and offer edges as the interface specification, sections Arbitration and Age priority, fix them.
   // It holds for directed runs with non-empty masks, bnd_ready high from one edge on and a free
   // collector at every acceptance.
   class pcrf_timing;
     longint accepted [$];
     bit [3:0] warp [$];
     bit [3:0][3:0] pending [$];
+    int read_count [$];
     bit [7:0] slices [$];
     longint last_grant [$];
     longint ready [$];
     longint offered [$];
     longint transfer [$];
+    int order [$];
+    // every read with its grant cycle and the k and j of the bound of the section Age priority
+    int read_request [$];
+    int read_bank [$];
+    longint read_grant [$];
+    int read_k [$];
+    int read_j [$];
+    // k and j of each request's last read
+    int last_k [$];
+    int last_j [$];
     longint grants;
     longint second_grants;
     longint conflict [4];
@@ -601,11 +634,14 @@
       accepted.push_back(edge_number);
       warp.push_back(request_warp);
       pending.push_back(reads);
+      read_count.push_back(int'(reads[0]) + int'(reads[1]) + int'(reads[2]) + int'(reads[3]));
       slices.push_back(used);
       last_grant.push_back(-1);
       ready.push_back(-1);
       offered.push_back(-1);
       transfer.push_back(-1);
+      last_k.push_back(0);
+      last_j.push_back(0);
     endfunction
 
     function int size();
@@ -616,38 +652,81 @@
       return int'(pending[i][0]) + int'(pending[i][1]) + int'(pending[i][2]) + int'(pending[i][3]);
     endfunction
 
-    // requests are added in acceptance order, so the index is the age
-    function void predict(bit pack_enable, longint ready_from);
+    // Requests are added in acceptance order, and the age order starts as that order. A limit written
+    // during the run is given as the limit in force from cycle switch_cycle on.
+    function void predict(bit pack_enable, longint ready_from, int age_limit, int limit_after = 0,
+                          longint switch_cycle = -1);
       int count = accepted.size();
       int remaining = 0;
+      int entered = 0;
+      int age [] = new[count];
+      bit waits [] = new[count];
+      bit [3:0] waiting_banks [] = new[count];
+      bit urgent [] = new[count];
+      bit granted [] = new[count];
+      longint first_urgent [] = new[count];
+      int late_grants [] = new[count];
+      int passes [][4] = new[count];
       longint k;
       longint free_from;
       grants = 0;
       second_grants = 0;
       foreach (conflict[b]) conflict[b] = 0;
+      order.delete();
+      read_request.delete();
+      read_bank.delete();
+      read_grant.delete();
+      read_k.delete();
+      read_j.delete();
       if (count == 0) return;
 
       // a request competes from the cycle after the edge that follows its acceptance
-      for (int i = 0; i < count; i++) remaining += left(i);
+      for (int i = 0; i < count; i++) begin
+        remaining += left(i);
+        age[i] = 0;
+        first_urgent[i] = -1;
+        late_grants[i] = 0;
+        passes[i] = '{0, 0, 0, 0};
+        last_k[i] = 0;
+        last_j[i] = 0;
+      end
       k = accepted[0] + 1;
       while (remaining > 0) begin
+        int limit = switch_cycle >= 0 && k >= switch_cycle ? limit_after : age_limit;
+        int moved [$];
+        int kept [$];
+
+        // a request accepted at edge k enters behind the reordering at that edge
+        while (entered < count && accepted[entered] <= k) order.push_back(entered++);
+
+        for (int i = 0; i < count; i++) begin
+          waits[i] = accepted[i] + 1 <= k && left(i) > 0;
+          for (int b = 0; b < 4; b++) waiting_banks[i][b] = waits[i] && pending[i][b] != 0;
+          granted[i] = 0;
+        end
+
         for (int b = 0; b < 4; b++) begin
           int first = -1;
           int second = -1;
           bit still = 0;
-          for (int i = 0; i < count; i++) begin
+          foreach (order[n]) begin
+            int i = order[n];
             if (accepted[i] + 1 > k || pending[i][b] == 0) continue;
             if (first < 0) first = i;
             else if (second < 0 && pack_enable && (slices[i] & slices[first]) == 0) second = i;
           end
           if (first < 0) continue;
           pending[first][b] = pending[first][b] - 4'd1;
+          note_read(first, b, k, passes[first][b], late_grants[first]);
           last_grant[first] = k;
+          granted[first] = 1;
           grants++;
           remaining--;
           if (second >= 0) begin
             pending[second][b] = pending[second][b] - 4'd1;
+            note_read(second, b, k, passes[second][b], late_grants[second]);
             last_grant[second] = k;
+            granted[second] = 1;
             grants++;
             second_grants++;
             remaining--;
@@ -655,19 +734,51 @@
           for (int i = 0; i < count; i++) if (accepted[i] + 1 <= k && pending[i][b] != 0) still = 1;
           if (still) conflict[b]++;
         end
+
+        // a request granted in this cycle is not urgent in it
+        foreach (order[n]) begin
+          int i = order[n];
+          urgent[i] = limit != 0 && waits[i] && !granted[i] && age[i] >= limit - 1;
+        end
+
+        // k: urgent requests of a bank ahead at the end of the first urgent cycle, then each one that passes
+        foreach (order[n]) begin
+          int i = order[n];
+          if (urgent[i] && first_urgent[i] < 0) begin
+            first_urgent[i] = k;
+            for (int m = 0; m < n; m++)
+              if (urgent[order[m]])
+                for (int b = 0; b < 4; b++) if (waiting_banks[i][b] && waiting_banks[order[m]][b]) passes[i][b]++;
+          end else if (first_urgent[i] >= 0 && !urgent[i]) begin
+            for (int m = n + 1; m < order.size(); m++)
+              if (urgent[order[m]])
+                for (int b = 0; b < 4; b++) if (pending[i][b] != 0 && waiting_banks[order[m]][b]) passes[i][b]++;
+          end
+        end
+
+        // j: cycles from t + L - 1 on in which the request is granted a read
+        for (int i = 0; i < count; i++) if (granted[i] && k >= accepted[i] + age_limit) late_grants[i]++;
+
+        // the age count restarts only in a cycle without a waiting read
+        for (int i = 0; i < count; i++) age[i] = !waits[i] ? 0 : age[i] < AGE_MAX ? age[i] + 1 : AGE_MAX;
+        foreach (order[n]) if (urgent[order[n]]) moved.push_back(order[n]); else kept.push_back(order[n]);
+        order = {moved, kept};
         k++;
       end
+      while (entered < count) order.push_back(entered++);
 
-      // one bundle offered at a time, the oldest landed one with no older one of its warp left
+      // One bundle is offered at a time, the first landed one in the age order with no older one of its warp
+      // left. Two landed requests wait no more, so their order is final and the order at the end serves.
       for (int i = 0; i < count; i++) ready[i] = last_grant[i] < 0 ? accepted[i] : last_grant[i] + 5;
       free_from = accepted[0];
       for (int served = 0; served < count; served++) begin
         longint edge_number = free_from;
         int chosen = -1;
         while (chosen < 0) begin
-          for (int i = 0; i < count && chosen < 0; i++) begin
+          foreach (order[n]) begin
+            int i = order[n];
             bit behind = 0;
-            if (offered[i] >= 0 || ready[i] > edge_number) continue;
+            if (chosen >= 0 || offered[i] >= 0 || ready[i] > edge_number) continue;
             for (int j = 0; j < i; j++) if (offered[j] < 0 && warp[j] == warp[i]) behind = 1;
             if (!behind) chosen = i;
           end
@@ -679,6 +790,18 @@
       end
     endfunction
 
+    local function void note_read(int i, int bank, longint cycle, int k, int j);
+      read_request.push_back(i);
+      read_bank.push_back(bank);
+      read_grant.push_back(cycle);
+      read_k.push_back(k);
+      read_j.push_back(j);
+      if (cycle > last_grant[i] || k + j > last_k[i] + last_j[i]) begin
+        last_k[i] = k;
+        last_j[i] = j;
+      end
+    endfunction
+
     // collectors still held when request i enters, a bundle giving up its collector the cycle before its offer,
     // as min(1, NUM_COLLECTORS/4) bundles per cycle at a latency of 6 requires
     function int held(int i);
diff -ruN a/tb/pcrf_tb.sv b/tb/pcrf_tb.sv
--- a/tb/pcrf_tb.sv
+++ b/tb/pcrf_tb.sv
@@ -752,12 +752,21 @@
     for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), stimulus.word());
   endtask
 
+  // a bound of the specification that a run breaks is reported when the run ends
+  string misses [$];
+
+  function automatic void miss(string why);
+    $display("MISS %s", why);
+    misses.push_back(why);
+  endfunction
+
   task automatic pass();
     drain();
     if (control_queue.size() > 0 || current != null) begin
       while (control_queue.size() > 0 || current != null) @(posedge clk);
     end
     $display("edges %0d, requests %0d, bundles %0d, control accesses %0d", cycle, accepted_count, transfers, control_count);
+    if (misses.size() > 0) fail($sformatf("%0d bounds missed, the first: %s", misses.size(), misses[0]));
     if (accepted_count != transfers + model.dropped + held_dropped)
       fail($sformatf("%0d requests accepted, %0d bundles taken and %0d dropped by resets", accepted_count, transfers,
                      model.dropped + held_dropped));
@@ -1148,6 +1157,7 @@
     // reset values of every address
     for (int a = 0; a < 256; a++) control_read(8'(a), value);
     expect_read(ADDR_CTRL, 1, "CTRL after reset");
+    expect_read(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, "AGE_LIMIT after reset");
 
     // read and write
     for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), stimulus.word());
@@ -1158,11 +1168,18 @@
     expect_read(ADDR_CTRL, 1, "CTRL written with bit 0 set");
     control_write(ADDR_CONFIG, ~collectors);
     expect_read(ADDR_CONFIG, collectors, "CONFIG after a write");
+    control_write(ADDR_AGE_LIMIT, 32'hffff_fff8);
+    expect_read(ADDR_AGE_LIMIT, 0, "AGE_LIMIT written with bits [2:0] clear");
+    for (int limit = 1; limit < 8; limit++) begin
+      control_write(ADDR_AGE_LIMIT, 32'ha5a5_a5a0 | 32'(limit));
+      expect_read(ADDR_AGE_LIMIT, limit, "AGE_LIMIT written");
+    end
+    control_write(ADDR_AGE_LIMIT, AGE_LIMIT_RESET);
 
     // unmapped addresses ignore writes
     for (int a = 0; a < 256; a++) begin
       bit [7:0] address = 8'(a);
-      if (address <= ADDR_CONFIG || (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_WARPS) ||
+      if (address <= ADDR_AGE_LIMIT || (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_WARPS) ||
           (address >= ADDR_CONFLICT && address <= ADDR_PACKED)) continue;
       control_write(address, stimulus.word() | 32'h1);
     end
@@ -1201,10 +1218,13 @@
       control_write(ADDR_GRANTS, 0);
       control_read(ADDR_GRANTS, value);
       control_write(ADDR_CONFLICT + 8'(i % 4), 0);
+      control_write(ADDR_AGE_LIMIT, 32'(i));
+      control_read(ADDR_AGE_LIMIT, value);
       wait_cycles(stimulus.range(5, 60));
     end
     drain();
     control_read(ADDR_GRANTS, value);
+    control_write(ADDR_AGE_LIMIT, AGE_LIMIT_RESET);
 
     // PACK_EN off stops PACKED
     control_write(ADDR_CTRL, 0);
@@ -1240,6 +1260,8 @@
   bit arbitration_pack;
   int arbitration_cases;
   int arbitration_skipped;
+  int bound_checks;
+  int bundle_checks;
 
   // one lane of every pair stored in a listed slice, alternating between the even and the odd lane
   function automatic bit [15:0] slice_lanes(bit [3:0] warp, bit [7:0] slices, int phase);
@@ -1302,12 +1324,13 @@
 
     // a case that may find every collector taken is kept out of the batches
     drain();
+    if (!model.age_limit_settled()) fail($sformatf("bench: AGE_LIMIT unsettled in %s", name));
     base = cycle + 4;
     ready_edge = hold > 0 ? base + hold : 0;
     foreach (items[i])
       plan.add(base + at[i], items[i].warp, items[i].source[0], items[i].source[1], items[i].source[2], items[i].mask,
                model.offset_value(items[i].warp));
-    plan.predict(arbitration_pack, ready_edge);
+    plan.predict(arbitration_pack, ready_edge, model.age_limit_value());
     planned = arbitration_fits(plan);
     if (!planned) begin
       arbitration_flush();
@@ -1327,7 +1350,7 @@
       timing.add(items[i].accepted, items[i].warp, items[i].source[0], items[i].source[1], items[i].source[2], items[i].mask,
                  items[i].record.offset[0]);
     end
-    timing.predict(arbitration_pack, ready_edge);
+    timing.predict(arbitration_pack, ready_edge, model.age_limit_value());
     if (!planned || !arbitration_fits(timing)) begin
       arbitration_skipped += 1 + (planned ? batch_count : 0);
       arbitration_flush(1);
@@ -1359,6 +1382,8 @@
                      hold > 0 ? $sformatf(" with bnd_ready low until edge %0d", ready_edge) : "", report));
     end
 
+    age_bounds(name, items, timing, hold);
+
     for (int b = 0; b < 4; b++) batch_expected[b] += timing.conflict[b];
     batch_expected[4] += timing.grants;
     batch_expected[5] += timing.second_grants;
@@ -1572,10 +1597,390 @@
     arbitration_flush();
 
     $display("arbitration cases %0d, %0d without exact timing", arbitration_cases, arbitration_skipped);
+    $display("reads held to the age bound %0d, bundles %0d", bound_checks, bundle_checks);
     if (arbitration_skipped * 4 > arbitration_cases) fail("bench: fewer than three quarters of the arbitration cases were exact");
     pass();
   endtask
 
+  // age priority
+
+  localparam int AGE_OLDER = 4;
+  localparam int DIRECTED_WARPS [3] = '{2, 3, 9};
+
+  string age_rows [$];
+  longint age_margin = 1000;
+
+  // Every read is granted by cycle t + L + k + j, t being the request's first cycle of waiting, and its bundle is
+  // offered within 6 + L + k + j edges of acceptance, k and j of its last read. Bundles held back by others ahead
+  // or by an earlier one of its warp, which the grant order counts as queued, add to it; after back-pressure
+  // only the grants are held to the bound.
+  function automatic void age_bounds(string name, request_item items [$], pcrf_timing timing, int hold);
+    int limit = model.age_limit_value();
+    if (limit < 2) return;
+    for (int r = 0; r < timing.read_request.size(); r++) begin
+      int i = timing.read_request[r];
+      longint bound = timing.accepted[i] + 1 + limit + timing.read_k[r] + timing.read_j[r];
+      bound_checks++;
+      if (bound - timing.read_grant[r] < age_margin) age_margin = bound - timing.read_grant[r];
+      if (timing.read_grant[r] > bound)
+        miss($sformatf("%s: request %0d (w%0d, accepted %0d), read in bank %0d granted in cycle %0d, after t + L + k + j = %0d + %0d + %0d + %0d",
+                       name, i, items[i].warp, items[i].accepted, timing.read_bank[r], timing.read_grant[r], timing.accepted[i] + 1,
+                       limit, timing.read_k[r], timing.read_j[r]));
+    end
+    if (hold > 0) return;
+    foreach (items[i]) begin
+      longint queued = timing.offered[i] - timing.ready[i];
+      longint bound = items[i].accepted + 6 + limit + timing.last_k[i] + timing.last_j[i] + queued;
+      if (timing.read_count[i] == 0) continue;
+      bundle_checks++;
+      if (bound - items[i].record.offered < age_margin) age_margin = bound - items[i].record.offered;
+      if (items[i].record.offered > bound)
+        miss($sformatf("%s: request %0d (w%0d, accepted %0d) offered at edge %0d, after 6 + L + k + j = 6 + %0d + %0d + %0d edges and %0d queued",
+                       name, i, items[i].warp, items[i].accepted, items[i].record.offered, limit, timing.last_k[i], timing.last_j[i],
+                       queued));
+    end
+  endfunction
+
+  // requests reading three registers of one bank, a diverged one reading it once, then converged ones
+  function automatic void age_items(int bank, int older, ref request_item items [$], ref int at [$]);
+    for (int i = 0; i < older; i++) begin
+      items.push_back(bank_reads(4'(i), bank, 3, 2 * i, 16'hffff));
+      at.push_back(i);
+    end
+    items.push_back(bank_reads(4'd8, bank, 1, 7, 16'h0ff0));
+    at.push_back(older);
+    for (int i = 0; i < 2; i++) begin
+      items.push_back(make(4'(12 + i), {3'(i), 2'(bank)}, {3'(i + 2), 2'(bank + 1)}, {3'(i + 4), 2'(bank + 2)}, 16'hffff));
+      at.push_back(older + 1 + i);
+    end
+  endfunction
+
+  function automatic pcrf_timing age_timing(request_item items [$]);
+    pcrf_timing timing = new;
+    foreach (items[i])
+      timing.add(items[i].accepted, items[i].warp, items[i].source[0], items[i].source[1], items[i].source[2], items[i].mask,
+                 items[i].record.offset[0]);
+    return timing;
+  endfunction
+
+  // The read of the diverged request Y is granted within L + k cycles of its first wait, k being the urgent
+  // requests ahead of it in its bank at the end of its first urgent cycle and those passing it later, j 0 for its
+  // one read. Its bundle follows 5 edges after the grant unless the output holds other bundles, which the model
+  // counts as queued.
+  task automatic age_case(int limit, int older);
+    int bank = (limit + older) % 4;
+    int skipped = arbitration_skipped;
+    request_item items [$];
+    int at [$];
+    pcrf_timing timing;
+    pcrf_timing plain;
+    request_item subject;
+    longint latency;
+    longint plain_latency;
+    longint queued;
+    int peers;
+    bit own_waiting = 0;
+    string bound = "-";
+    string name = $sformatf("age limit %0d, %0d older", limit, older);
+
+    age_items(bank, older, items, at);
+    subject = items[older];
+    arbitration_case(name, items, at, 0);
+    if (arbitration_skipped != skipped) fail($sformatf("bench: %s has no exact timing", name));
+
+    timing = age_timing(items);
+    plain = age_timing(items);
+    timing.predict(arbitration_pack, 0, limit);
+    plain.predict(arbitration_pack, 0, 0);
+    latency = subject.record.offered - subject.accepted;
+    plain_latency = plain.offered[older] - subject.accepted;
+    queued = timing.offered[older] - timing.ready[older];
+    peers = timing.last_k[older] + timing.last_j[older];
+    for (int j = 0; j < older; j++) if (items[j].warp == subject.warp && timing.offered[j] >= timing.ready[older]) own_waiting = 1;
+
+    if (limit == 0 && latency != plain_latency)
+      miss($sformatf("%s: diverged request offered %0d edges after acceptance, plain age order gives %0d", name, latency,
+                     plain_latency));
+    if (limit >= 2) begin
+      bound = $sformatf("%0d", 6 + limit + peers);
+      if (latency > 6 + limit + peers + queued)
+        miss($sformatf("%s: diverged request offered %0d edges after acceptance, %0d queued, the bound 6 + L + k + j gives %0d",
+                       name, latency, queued, 6 + limit + peers));
+      if (peers == 0 && !own_waiting && latency > 6 + limit)
+        miss($sformatf("%s: diverged request offered %0d edges after acceptance with k 0, the bound is %0d", name, latency,
+                       6 + limit));
+    end
+    if (limit >= 2 && 6 + limit + peers + queued - latency < age_margin) age_margin = 6 + limit + peers + queued - latency;
+    age_rows.push_back($sformatf("AGE %5d %5d %7d %5d %2d %2d %5s %6d", limit, older, latency, plain_latency, timing.last_k[older],
+                                 timing.last_j[older], bound, queued));
+  endtask
+
+  // The limit is written while a case runs. The write takes effect at some edge from the start of the access
+  // to the acknowledge, so one switch edge in that window, widened by an edge each side, must give every offer
+  // edge and counter.
+  task automatic age_switch_case(int old_limit, int new_limit, int lead);
+    int bank = (old_limit + new_limit + lead) % 4;
+    request_item items [$];
+    int at [$];
+    control_item write;
+    longint base;
+    longint change [6];
+    longint first;
+    longint last;
+    longint agree [$];
+    int differ = 0;
+    string name = $sformatf("age limit %0d written to %0d, lead %0d", old_limit, new_limit, lead);
+
+    arbitration_flush();
+    drain();
+    control_write(ADDR_AGE_LIMIT, old_limit);
+    read_counter_changes(change);
+    age_items(bank, AGE_OLDER, items, at);
+
+    base = cycle + 4;
+    ready_from = 0;
+    ready_mode = READY_FROM;
+    write = control_post(1, ADDR_AGE_LIMIT, new_limit);
+    foreach (items[i]) send(items[i], base + lead + at[i]);
+    foreach (items[i]) wait_offered(items[i]);
+    control_wait_done(write);
+    drain();
+    read_counter_changes(change);
+
+    first = write.begin_cycle;
+    last = write.ack_cycle + 1;
+    for (longint edge_number = first; edge_number <= last; edge_number++) begin
+      pcrf_timing timing = age_timing(items);
+      bit same = 1;
+      timing.predict(arbitration_pack, 0, old_limit, new_limit, edge_number);
+      if (!arbitration_fits(timing)) fail($sformatf("bench: %s has no exact timing", name));
+      foreach (items[i]) if (items[i].record.offered != timing.offered[i]) same = 0;
+      for (int b = 0; b < 4; b++) if (change[b] != timing.conflict[b]) same = 0;
+      if (change[4] != timing.grants || change[5] != timing.second_grants) same = 0;
+      if (same) agree.push_back(edge_number);
+      else differ++;
+    end
+    $display("AGE switch %0d to %0d: first request accepted at %0d, write from %0d to %0d, %0d switch edges agree (%0d to %0d), %0d differ",
+             old_limit, new_limit, items[0].accepted, first, write.ack_cycle, agree.size(),
+             agree.size() > 0 ? agree[0] : -1, agree.size() > 0 ? agree[$] : -1, differ);
+    if (agree.size() == 0) fail($sformatf("%s: no switch edge from %0d to %0d gives the offer edges and counters", name, first, last));
+  endtask
+
+  // Four requests hold bank 0 with three reads each, two of each warp in disjoint slices, then Y of warp 9 reads
+  // r28 of bank 0, second_source and r2 of bank 2. The edge at which each bundle is first offered must be the one
+  // that the grant order of the section Age priority gives, and Y's must keep to 6 + L + k + j. The grant order's
+  // own grants of Y are held to t + L + k + j. grant_after and offer_after, when not negative, are the edges that
+  // the specification gives for Y's first bank 0 grant and for its offer.
+  task automatic age_directed(string name, int limit, bit [4:0] second_source, int grant_after, int offer_after);
+    request_item items [$];
+    pcrf_timing timing;
+    longint base;
+    longint subject;
+    longint first_bank0 = -1;
+    longint queued;
+    longint bound;
+    string grants = "";
+    string listed = "";
+
+    arbitration_flush();
+    drain();
+    foreach (DIRECTED_WARPS[n]) control_write(ADDR_OFFSET + 8'(DIRECTED_WARPS[n]), 0);
+    control_write(ADDR_CTRL, 1);
+    control_write(ADDR_AGE_LIMIT, limit);
+    items.push_back(make(4'd2, 5'd0, 5'd4, 5'd8, 16'h00ff));
+    items.push_back(make(4'd3, 5'd0, 5'd4, 5'd8, 16'hff00));
+    items.push_back(make(4'd2, 5'd12, 5'd16, 5'd20, 16'h00ff));
+    items.push_back(make(4'd3, 5'd12, 5'd16, 5'd20, 16'hff00));
+    items.push_back(make(4'd9, 5'd28, second_source, 5'd2, 16'h0ff0));
+
+    base = cycle + 4;
+    ready_from = 0;
+    ready_mode = READY_FROM;
+    foreach (items[i]) send(items[i], base + i);
+    foreach (items[i]) wait_offered(items[i]);
+    drain();
+    foreach (items[i])
+      if (items[i].accepted != items[0].accepted + i) fail($sformatf("bench: %s request %0d accepted at edge %0d", name, i, items[i].accepted));
+
+    timing = age_timing(items);
+    timing.predict(1, 0, limit);
+    if (!arbitration_fits(timing)) fail($sformatf("bench: %s has no exact timing", name));
+    subject = items[4].accepted;
+    foreach (items[i]) begin
+      listed = {listed, $sformatf(" [w%0d offered R+%0d, expected R+%0d]", items[i].warp, items[i].record.offered - subject,
+                                  timing.offered[i] - subject)};
+      if (items[i].record.offered != timing.offered[i])
+        miss($sformatf("%s: request %0d offered at edge R+%0d, the grant order gives R+%0d", name, i, items[i].record.offered - subject,
+                       timing.offered[i] - subject));
+    end
+
+    // Y's reads in the grant order against t + L + k + j
+    for (int r = 0; r < timing.read_request.size(); r++)
+      if (timing.read_request[r] == 4) begin
+        bound = subject + 1 + limit + timing.read_k[r] + timing.read_j[r];
+        bound_checks++;
+        if (bound - timing.read_grant[r] < age_margin) age_margin = bound - timing.read_grant[r];
+        if (timing.read_grant[r] > bound)
+          miss($sformatf("%s: the grant order grants Y's read in bank %0d in the cycle after edge R+%0d, the bound t + L + k + j gives R+%0d",
+                         name, timing.read_bank[r], timing.read_grant[r] - subject, bound - subject));
+        if (timing.read_bank[r] == 0 && first_bank0 < 0) first_bank0 = timing.read_grant[r];
+        grants = {grants, $sformatf(" bank %0d after R+%0d", timing.read_bank[r], timing.read_grant[r] - subject)};
+      end
+    if (grant_after >= 0 && first_bank0 != subject + grant_after)
+      miss($sformatf("%s: the grant order grants Y's first bank 0 read in the cycle after edge R+%0d, specified R+%0d", name,
+                     first_bank0 - subject, grant_after));
+
+    // Y's bundle against 6 + L + k + j
+    queued = timing.offered[4] - timing.ready[4];
+    bound = subject + 6 + limit + timing.last_k[4] + timing.last_j[4] + queued;
+    bundle_checks++;
+    if (bound - items[4].record.offered < age_margin) age_margin = bound - items[4].record.offered;
+    if (items[4].record.offered > bound)
+      miss($sformatf("%s: Y offered at edge R+%0d, after 6 + L + k + j = 6 + %0d + %0d + %0d with %0d queued", name,
+                     items[4].record.offered - subject, limit, timing.last_k[4], timing.last_j[4], queued));
+    if (offer_after >= 0 && items[4].record.offered != subject + offer_after)
+      miss($sformatf("%s: Y offered from edge R+%0d, specified R+%0d", name, items[4].record.offered - subject, offer_after));
+    $display("AGE directed %s: Y offered from R+%0d, k %0d, j %0d, %0d queued, bound R+%0d; grant order of Y:%s;%s", name,
+             items[4].record.offered - subject, timing.last_k[4], timing.last_j[4], queued, bound - subject, grants, listed);
+
+    foreach (DIRECTED_WARPS[n]) control_write(ADDR_OFFSET + 8'(DIRECTED_WARPS[n]), DIRECTED_WARPS[n] % 8);
+  endtask
+
+  task automatic run_age();
+    int switches [6][3] = '{'{0, 2, 0}, '{2, 0, 0}, '{7, 2, 4}, '{2, 7, 4}, '{1, 3, 8}, '{3, 1, 8}};
+    power_up();
+    expect_read(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, "AGE_LIMIT after reset");
+    for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), w % 8);
+    init_registers();
+    arbitration_cases = 0;
+    arbitration_skipped = 0;
+    bound_checks = 0;
+    bundle_checks = 0;
+    arbitration_pack = 1;
+    foreach (counter_seen[c]) counter_seen[c] = 0;
+    foreach (batch_expected[c]) batch_expected[c] = 0;
+    batch_count = 0;
+    batch_names = "";
+    clear_counters();
+
+    // Y with reads in banks 0, 1 and 2, then with two in bank 0
+    age_directed("Y in three banks, age limit 2", 2, 5'd1, 3, 8);
+    age_directed("Y with two reads in bank 0, age limit 2", 2, 5'd24, -1, -1);
+    age_directed("Y with two reads in bank 0, age limit 3", 3, 5'd24, -1, -1);
+    arbitration_flush(1);
+
+    // every limit, then crowds and random groups at it
+    for (int limit = 0; limit < 8; limit++) begin
+      arbitration_flush();
+      control_write(ADDR_AGE_LIMIT, limit);
+      for (int older = 1; older <= AGE_OLDER; older++) age_case(limit, older);
+      arbitration_crowd(4);
+      arbitration_random(8);
+    end
+
+    // offer latency of the diverged request against the plain age order
+    $display("AGE limit older latency plain  k  j bound queued");
+    foreach (age_rows[i]) $display("%s", age_rows[i]);
+
+    // limit written during traffic
+    foreach (switches[i]) age_switch_case(switches[i][0], switches[i][1], switches[i][2]);
+
+    // the core reset restores the limit
+    arbitration_flush();
+    control_write(ADDR_AGE_LIMIT, 1);
+    core_reset_pulse(cycle + 2, 3);
+    wait_core_reset_done();
+    foreach (counter_seen[c]) counter_seen[c] = 0;
+    expect_read(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, "AGE_LIMIT after a core reset");
+    arbitration_crowd(4);
+    arbitration_flush();
+
+    $display("arbitration cases %0d, %0d without exact timing", arbitration_cases, arbitration_skipped);
+    $display("reads held to the age bound %0d, bundles %0d", bound_checks, bundle_checks);
+    $display("FIGURE age_bound_margin_cycles %0d", age_margin);
+    if (bound_checks == 0 || bundle_checks == 0) fail("bench: no read or bundle was held to the age bound");
+    if (arbitration_skipped * 4 > arbitration_cases) fail("bench: fewer than three quarters of the arbitration cases were exact");
+    pass();
+  endtask
+
+  // starvation without the age priority
+
+  localparam int FROZEN_OLDER = 6;
+  localparam int FROZEN_LIMITS [2] = '{2, 7};
+
+  // The block as frozen has no AGE_LIMIT and keeps the plain age order, so the run leaves address 0x02 alone
+  // and passes only when the wait of the diverged request outgrows the bound that the age priority keeps at the
+  // largest limit. On the patched block the wait stays within that bound and the run fails.
+  task automatic run_age_frozen();
+    longint latency [FROZEN_OLDER + 1];
+    longint bound [FROZEN_OLDER + 1][2];
+    string rows [$];
+    string order_misses [$];
+    int above = 0;
+    power_up();
+    for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), w % 8);
+    init_registers();
+    arbitration_pack = 1;
+
+    for (int older = 1; older <= FROZEN_OLDER; older++) begin
+      int bank = older % 4;
+      request_item items [$];
+      int at [$];
+      longint base;
+      pcrf_timing plain;
+      longint plain_latency;
+      string columns = "";
+
+      age_items(bank, older, items, at);
+      drain();
+      base = cycle + 4;
+      ready_from = 0;
+      ready_mode = READY_FROM;
+      foreach (items[i]) send(items[i], base + at[i]);
+      foreach (items[i]) wait_offered(items[i]);
+      drain();
+
+      plain = age_timing(items);
+      plain.predict(arbitration_pack, 0, 0);
+      if (!arbitration_fits(plain)) fail($sformatf("bench: %0d older requests have no exact timing in the plain age order", older));
+      latency[older] = items[older].record.offered - items[older].accepted;
+      plain_latency = plain.offered[older] - items[older].accepted;
+      if (latency[older] != plain_latency)
+        order_misses.push_back($sformatf("%0d older: diverged request offered %0d edges after acceptance, the plain age order gives %0d",
+                                         older, latency[older], plain_latency));
+      if (older > 1 && latency[older] <= latency[older - 1])
+        order_misses.push_back($sformatf("%0d older: diverged request offered %0d edges after acceptance, no later than with %0d older",
+                                         older, latency[older], older - 1));
+
+      // bound of the age priority for the same requests, with k and the queued bundles of its grant order
+      foreach (FROZEN_LIMITS[n]) begin
+        pcrf_timing timing = age_timing(items);
+        int peers;
+        longint queued;
+        timing.predict(arbitration_pack, 0, FROZEN_LIMITS[n]);
+        if (!arbitration_fits(timing))
+          fail($sformatf("bench: %0d older requests have no exact timing at age limit %0d", older, FROZEN_LIMITS[n]));
+        peers = timing.last_k[older] + timing.last_j[older];
+        queued = timing.offered[older] - timing.ready[older];
+        bound[older][n] = 6 + FROZEN_LIMITS[n] + peers + queued;
+        columns = {columns, $sformatf(" %2d %6d %6d", peers, queued, bound[older][n])};
+      end
+      if (latency[older] > bound[older][1]) above++;
+      rows.push_back($sformatf("AGE frozen %5d %7d %5d%s", older, latency[older], plain_latency, columns));
+    end
+
+    $display("AGE frozen older latency plain k(2) queued bound(2) k(7) queued bound(7)");
+    foreach (rows[i]) $display("%s", rows[i]);
+    $display("older counts above the bound at limit %0d: %0d of %0d", FROZEN_LIMITS[1], above, FROZEN_OLDER);
+    $display("FIGURE age_frozen_excess_cycles %0d", latency[FROZEN_OLDER] - bound[FROZEN_OLDER][1]);
+
+    if (latency[FROZEN_OLDER] <= bound[FROZEN_OLDER][1])
+      miss($sformatf("%0d older: diverged request offered %0d edges after acceptance, within the bound %0d of the age priority at limit %0d",
+                     FROZEN_OLDER, latency[FROZEN_OLDER], bound[FROZEN_OLDER][1], FROZEN_LIMITS[1]));
+    foreach (order_misses[i]) miss(order_misses[i]);
+    pass();
+  endtask
+
   // resets
 
   bit background;
@@ -1775,6 +2180,8 @@
       "csr": run_csr();
       "resets": run_resets();
       "arbitration": run_arbitration();
+      "age": run_age();
+      "age_frozen": run_age_frozen();
       default: fail($sformatf("unknown test %s", test));
     endcase
   end
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -266,12 +266,11 @@
     return 8'h20 + 8'(n - 19);
   endfunction
 
-  // 0x02 reads 0 on the block as frozen
   function automatic bit [31:0] reset_value(bit [7:0] address);
     case (address)
       8'h00: return 1;
       8'h01: return pcrf_pkg::NUM_COLLECTORS;
-      8'h02: return 0;
+      8'h02: return 4;
       default: return 0;
     endcase
   endfunction
