diff -ruN a/rtl/pcrf_collector_ctrl.sv b/rtl/pcrf_collector_ctrl.sv
--- a/rtl/pcrf_collector_ctrl.sv
+++ b/rtl/pcrf_collector_ctrl.sv
@@ -18,6 +18,7 @@
   output logic                                     pop_released,
   input  logic                                     out_free,
   input  logic [4*NUM_COLLECTORS-1:0]              grant,
+  input  logic [2:0]                               age_limit,
   output logic [4*NUM_COLLECTORS-1:0]              request,
   output logic [4*NUM_COLLECTORS-1:0]              packing_request,
   output logic [NUM_COLLECTORS*NUM_COLLECTORS-1:0] older,
@@ -73,6 +74,7 @@
   logic [3:0][N-1:0]         request_q;
   logic [3:0][N-1:0]         packing_request_q;
   logic [N-1:0][2:0]         granted_q;
+  logic [N-1:0][2:0]         age_q;
   logic [N-1:0][2:0]         landing_q;
   logic [LINKS-1:0][2:0]     relation_q;
 
@@ -136,6 +138,10 @@
   logic [N-1:0][2:0]      outstanding_next;
   logic [3:0][N-1:0]      request_next;
   logic [LINKS-1:0][2:0]  relation_next;
+  logic [N-1:0]           waits;
+  logic [N-1:0]           urgent;
+  logic [N-1:0][2:0]      age_next;
+  logic [LINKS-1:0][2:0]  relation_ordered;
 
   // head decode
   assign head_source = {head_src2, head_src1, head_src0};
@@ -452,6 +458,33 @@
     end
   end
 
+  // age of each request, counted in every cycle in which one of its reads
+  // waits, whether or not another is granted
+  always_comb begin
+    for (int c = 0; c < N; c++) begin
+      waits[c] = 1'b0;
+      for (int b = 0; b < BANKS; b++) begin
+        waits[c] = waits[c] | request_q[b][c];
+      end
+      urgent[c] = age_limit != 3'd0 && waits[c] && !(|granted_next[c]) && age_q[c] >= age_limit - 3'd1;
+      if (!waits[c]) begin
+        age_next[c] = 3'd0;
+      end else if (age_q[c] == 3'd7) begin
+        age_next[c] = 3'd7;
+      end else begin
+        age_next[c] = age_q[c] + 3'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      age_q <= '0;
+    end else begin
+      age_q <= age_next;
+    end
+  end
+
   // a bank counts a conflict while a read of it still waits after this cycle's grants
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
@@ -531,11 +564,27 @@
     end
   end
 
+  // urgent requests move ahead of the others, each group keeping its order
+  always_comb begin
+    relation_ordered = relation_next;
+    for (int j = 0; j < N; j++) begin
+      for (int c = 0; c < N; c++) begin
+        if (j != c) begin
+          if (urgent[j] && !urgent[c]) begin
+            relation_ordered[link_index(j, c)][OLDER] = 1'b1;
+          end else if (urgent[c] && !urgent[j]) begin
+            relation_ordered[link_index(j, c)][OLDER] = 1'b0;
+          end
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       relation_q <= '0;
     end else begin
-      relation_q <= relation_next;
+      relation_q <= relation_ordered;
     end
   end
 
diff -ruN a/rtl/pcrf_csr.sv b/rtl/pcrf_csr.sv
--- a/rtl/pcrf_csr.sv
+++ b/rtl/pcrf_csr.sv
@@ -13,6 +13,7 @@
   output logic [31:0] core_rdata,
   output logic        pack_enable,
   output logic [47:0] offsets,
+  output logic [2:0]  age_limit,
   input  logic [3:0]  conflict,
   input  logic [3:0]  grant_first,
   input  logic [3:0]  grant_second
@@ -27,6 +28,7 @@
   logic [31:0]      rdata_q;
   logic [31:0]      read_value;
   logic             pack_enable_q;
+  logic [2:0]       age_limit_q;
   logic [15:0][2:0] offset_q;
   logic [3:0]       conflict_q;
   logic [3:0]       grant_first_q;
@@ -75,7 +77,7 @@
   assign core_ack   = ack_q;
   assign core_rdata = rdata_q;
 
-  // control and offsets
+  // control, age limit and offsets
   always_ff @(posedge clk) begin
     if (reset) begin
       pack_enable_q <= 1'b1;
@@ -84,6 +86,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      age_limit_q <= 3'd4;
+    end else if (write && hold_addr == 8'h02) begin
+      age_limit_q <= hold_wdata[2:0];
+    end
+  end
+
   for (genvar w = 0; w < 16; w++) begin : g_warp
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -96,6 +106,7 @@
 
   assign pack_enable = pack_enable_q;
   assign offsets     = offset_q;
+  assign age_limit   = age_limit_q;
 
   // arbiter pulses
   always_ff @(posedge clk) begin
@@ -163,6 +174,8 @@
           read_value[0] = pack_enable_q;
         end else if (hold_addr[3:0] == 4'h1) begin
           read_value[3:0] = 4'(NUM_COLLECTORS);
+        end else if (hold_addr[3:0] == 4'h2) begin
+          read_value[2:0] = age_limit_q;
         end
       end
       4'h1: begin
diff -ruN a/rtl/pcrf_top.sv b/rtl/pcrf_top.sv
--- a/rtl/pcrf_top.sv
+++ b/rtl/pcrf_top.sv
@@ -50,6 +50,7 @@
   logic [31:0] core_rdata;
   logic        pack_enable;
   logic [47:0] offsets;
+  logic [2:0]  age_limit;
   logic [3:0]  conflict;
   logic [3:0]  grant_first;
   logic [3:0]  grant_second;
@@ -138,6 +139,7 @@
     .core_rdata     (core_rdata),
     .pack_enable    (pack_enable),
     .offsets        (offsets),
+    .age_limit      (age_limit),
     .conflict       (conflict),
     .grant_first    (grant_first),
     .grant_second   (grant_second)
@@ -190,6 +192,7 @@
     .pop_released    (pop_released),
     .out_free        (out_free),
     .grant           (grant),
+    .age_limit       (age_limit),
     .request         (request),
     .packing_request (packing_request),
     .older           (older),
