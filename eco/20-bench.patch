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
@@ -571,18 +593,22 @@
 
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
+    // urgent requests ahead in a shared bank at the end of the first urgent cycle, -1 if never urgent
+    int urgent_peers [$];
+    int order [$];
     longint grants;
     longint second_grants;
     longint conflict [4];
@@ -601,11 +627,13 @@
       accepted.push_back(edge_number);
       warp.push_back(request_warp);
       pending.push_back(reads);
+      read_count.push_back(int'(reads[0]) + int'(reads[1]) + int'(reads[2]) + int'(reads[3]));
       slices.push_back(used);
       last_grant.push_back(-1);
       ready.push_back(-1);
       offered.push_back(-1);
       transfer.push_back(-1);
+      urgent_peers.push_back(-1);
     endfunction
 
     function int size();
@@ -616,26 +644,53 @@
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
       longint k;
       longint free_from;
       grants = 0;
       second_grants = 0;
       foreach (conflict[b]) conflict[b] = 0;
+      order.delete();
       if (count == 0) return;
 
       // a request competes from the cycle after the edge that follows its acceptance
-      for (int i = 0; i < count; i++) remaining += left(i);
+      for (int i = 0; i < count; i++) begin
+        remaining += left(i);
+        age[i] = 0;
+        urgent_peers[i] = -1;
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
@@ -643,11 +698,13 @@
           if (first < 0) continue;
           pending[first][b] = pending[first][b] - 4'd1;
           last_grant[first] = k;
+          granted[first] = 1;
           grants++;
           remaining--;
           if (second >= 0) begin
             pending[second][b] = pending[second][b] - 4'd1;
             last_grant[second] = k;
+            granted[second] = 1;
             grants++;
             second_grants++;
             remaining--;
@@ -655,19 +712,38 @@
           for (int i = 0; i < count; i++) if (accepted[i] + 1 <= k && pending[i][b] != 0) still = 1;
           if (still) conflict[b]++;
         end
+
+        // a request granted in this cycle is not urgent in it
+        foreach (order[n]) begin
+          int i = order[n];
+          urgent[i] = limit != 0 && waits[i] && !granted[i] && age[i] >= limit - 1;
+          if (urgent[i] && urgent_peers[i] < 0) begin
+            urgent_peers[i] = 0;
+            for (int m = 0; m < n; m++)
+              if (urgent[order[m]] && (waiting_banks[order[m]] & waiting_banks[i]) != 0) urgent_peers[i]++;
+          end
+        end
+
+        // age counts and the reordering at the edge that ends cycle k
+        for (int i = 0; i < count; i++) age[i] = !waits[i] || granted[i] ? 0 : age[i] < AGE_MAX ? age[i] + 1 : AGE_MAX;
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
diff -ruN a/tb/pcrf_tb.sv b/tb/pcrf_tb.sv
--- a/tb/pcrf_tb.sv
+++ b/tb/pcrf_tb.sv
@@ -818,12 +818,21 @@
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
@@ -1214,6 +1223,7 @@
     // reset values of every address
     for (int a = 0; a < 256; a++) control_read(8'(a), value);
     expect_read(ADDR_CTRL, 1, "CTRL after reset");
+    expect_read(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, "AGE_LIMIT after reset");
 
     // read and write
     for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), stimulus.word());
@@ -1224,11 +1234,18 @@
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
@@ -1267,10 +1284,13 @@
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
@@ -1306,6 +1326,7 @@
   bit arbitration_pack;
   int arbitration_cases;
   int arbitration_skipped;
+  int bound_checks;
 
   // one lane of every pair stored in a listed slice, alternating between the even and the odd lane
   function automatic bit [15:0] slice_lanes(bit [3:0] warp, bit [7:0] slices, int phase);
@@ -1368,12 +1389,13 @@
 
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
@@ -1393,7 +1415,7 @@
       timing.add(items[i].accepted, items[i].warp, items[i].source[0], items[i].source[1], items[i].source[2], items[i].mask,
                  items[i].record.offset[0]);
     end
-    timing.predict(arbitration_pack, ready_edge);
+    timing.predict(arbitration_pack, ready_edge, model.age_limit_value());
     if (!planned || !arbitration_fits(timing)) begin
       arbitration_skipped += 1 + (planned ? batch_count : 0);
       arbitration_flush(1);
@@ -1425,6 +1447,27 @@
                      hold > 0 ? $sformatf(" with bnd_ready low until edge %0d", ready_edge) : "", report));
     end
 
+    // A request with one read is granted within L + k cycles of its first wait, k counting from its first urgent
+    // cycle. With k 0 and the output never stalled it is offered within 6 + L edges unless a bundle of its warp
+    // accepted earlier still waits.
+    if (model.age_limit_value() >= 2)
+      foreach (items[i]) begin
+        int limit = model.age_limit_value();
+        int peers = timing.urgent_peers[i] < 0 ? 0 : timing.urgent_peers[i];
+        longint bound = timing.accepted[i] + 1 + limit + peers;
+        bit own_waiting = 0;
+        if (timing.read_count[i] != 1) continue;
+        bound_checks++;
+        if (timing.last_grant[i] > bound)
+          miss($sformatf("%s: request %0d (w%0d, accepted %0d) granted in cycle %0d, after %0d with age limit %0d and k %0d",
+                         name, i, items[i].warp, items[i].accepted, timing.last_grant[i], bound, limit, peers));
+        for (int j = 0; j < i; j++) if (items[j].warp == items[i].warp && timing.offered[j] >= timing.ready[i]) own_waiting = 1;
+        if (hold == 0 && timing.urgent_peers[i] == 0 && !own_waiting && items[i].record.offered - items[i].accepted > 6 + limit)
+          miss($sformatf({"%s: request %0d (w%0d, accepted %0d) offered %0d edges after acceptance with k 0, the bound is %0d ",
+                          "(granted in cycle %0d, landed at edge %0d)"}, name, i, items[i].warp, items[i].accepted, items[i].record.offered - items[i].accepted, 6 + limit,
+                         timing.last_grant[i], timing.ready[i]));
+      end
+
     for (int b = 0; b < 4; b++) batch_expected[b] += timing.conflict[b];
     batch_expected[4] += timing.grants;
     batch_expected[5] += timing.second_grants;
@@ -1642,6 +1685,187 @@
     pass();
   endtask
 
+  // age priority
+
+  localparam int AGE_OLDER = 4;
+
+  string age_rows [$];
+  longint age_margin = 1000;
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
+  // requests ahead of it in its bank at the end of its first urgent cycle. Its bundle follows 5 edges after the
+  // grant unless the output holds other bundles, which the model counts as queued.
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
+    string shown;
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
+    peers = timing.urgent_peers[older] < 0 ? 0 : timing.urgent_peers[older];
+    shown = timing.urgent_peers[older] < 0 ? "-" : $sformatf("%0d", peers);
+    for (int j = 0; j < older; j++) if (items[j].warp == subject.warp && timing.offered[j] >= timing.ready[older]) own_waiting = 1;
+
+    if (limit == 0 && latency != plain_latency)
+      miss($sformatf("%s: diverged request offered %0d edges after acceptance, plain age order gives %0d", name, latency,
+                     plain_latency));
+    if (limit >= 2) begin
+      bound = $sformatf("%0d", 6 + limit + peers);
+      if (latency > 6 + limit + peers + queued)
+        miss($sformatf("%s: diverged request offered %0d edges after acceptance, %0d queued, the bound L + k gives %0d", name,
+                       latency, queued, 6 + limit + peers));
+      if (timing.urgent_peers[older] == 0 && !own_waiting && latency > 6 + limit)
+        miss($sformatf("%s: diverged request offered %0d edges after acceptance with k 0, the bound is %0d", name, latency,
+                       6 + limit));
+    end
+    if (limit >= 2 && 6 + limit + peers + queued - latency < age_margin) age_margin = 6 + limit + peers + queued - latency;
+    age_rows.push_back($sformatf("AGE %5d %5d %7d %5d %2s %5s %6d", limit, older, latency, plain_latency, shown, bound, queued));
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
+  task automatic run_age();
+    int switches [6][3] = '{'{0, 2, 0}, '{2, 0, 0}, '{7, 2, 4}, '{2, 7, 4}, '{1, 3, 8}, '{3, 1, 8}};
+    power_up();
+    expect_read(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, "AGE_LIMIT after reset");
+    for (int w = 0; w < NUM_WARPS; w++) control_write(ADDR_OFFSET + 8'(w), w % 8);
+    init_registers();
+    arbitration_cases = 0;
+    arbitration_skipped = 0;
+    bound_checks = 0;
+    arbitration_pack = 1;
+    foreach (counter_seen[c]) counter_seen[c] = 0;
+    foreach (batch_expected[c]) batch_expected[c] = 0;
+    batch_count = 0;
+    batch_names = "";
+    clear_counters();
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
+    $display("AGE limit older latency plain  k bound queued");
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
+    $display("one-read requests held to the age bound %0d", bound_checks);
+    $display("FIGURE age_bound_margin_cycles %0d", age_margin);
+    if (arbitration_skipped * 4 > arbitration_cases) fail("bench: fewer than three quarters of the arbitration cases were exact");
+    pass();
+  endtask
+
   // resets
 
   bit background;
@@ -1841,6 +2065,7 @@
       "csr": run_csr();
       "resets": run_resets();
       "arbitration": run_arbitration();
+      "age": run_age();
       default: fail($sformatf("unknown test %s", test));
     endcase
   end
