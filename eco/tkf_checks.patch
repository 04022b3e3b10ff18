diff --git a/rtl/tkf_cand_queue.sv b/rtl/tkf_cand_queue.sv
index 245fa66..e4d06c5 100644
--- a/rtl/tkf_cand_queue.sv
+++ b/rtl/tkf_cand_queue.sv
@@ -203,16 +203,19 @@ module tkf_cand_queue
   assign q_empty = empty_q;
 
   // assertions start after three cycles of reset, because the state before it is random
-  // and the synchronizer can start with a short false reset
+  // and the synchronizer can start with a short false reset. a scan shift leaves scan data
+  // in the flops, so test_en stops them until the next reset of three cycles.
   logic [1:0] reset_cycles = 2'd0;
   logic       checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (!rst)
+    if (!rst || test_en)
       reset_cycles <= 2'd0;
     else if (reset_cycles != 2'd3)
       reset_cycles <= reset_cycles + 2'd1;
-    if (reset_cycles == 2'd3)
+    if (test_en)
+      checks_on <= 1'b0;
+    else if (reset_cycles == 2'd3)
       checks_on <= 1'b1;
   end
 
diff --git a/rtl/tkf_cmd.sv b/rtl/tkf_cmd.sv
index 2844b6c..9a375a6 100644
--- a/rtl/tkf_cmd.sv
+++ b/rtl/tkf_cmd.sv
@@ -414,16 +414,19 @@ module tkf_cmd
   assign desc_held = held_q;
 
   // assertions start after three cycles of reset, because the state before it is random
-  // and the synchronizer can start with a short false reset
+  // and the synchronizer can start with a short false reset. a scan shift leaves scan data
+  // in the flops, so test_en stops them until the next reset of three cycles.
   logic [1:0] reset_cycles = 2'd0;
   logic       checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (!rst)
+    if (!rst || test_en)
       reset_cycles <= 2'd0;
     else if (reset_cycles != 2'd3)
       reset_cycles <= reset_cycles + 2'd1;
-    if (reset_cycles == 2'd3)
+    if (test_en)
+      checks_on <= 1'b0;
+    else if (reset_cycles == 2'd3)
       checks_on <= 1'b1;
   end
 
diff --git a/rtl/tkf_heap_bank.sv b/rtl/tkf_heap_bank.sv
index 4ee8930..d264232 100644
--- a/rtl/tkf_heap_bank.sv
+++ b/rtl/tkf_heap_bank.sv
@@ -738,16 +738,19 @@ module tkf_heap_bank
   end
 
   // assertions start after three cycles of reset, because the state before it is random
-  // and the synchronizer can start with a short false reset
+  // and the synchronizer can start with a short false reset. a scan shift leaves scan data
+  // in the flops, so test_en stops them until the next reset of three cycles.
   logic [1:0] reset_cycles = 2'd0;
   logic       checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (!rst)
+    if (!rst || test_en)
       reset_cycles <= 2'd0;
     else if (reset_cycles != 2'd3)
       reset_cycles <= reset_cycles + 2'd1;
-    if (reset_cycles == 2'd3)
+    if (test_en)
+      checks_on <= 1'b0;
+    else if (reset_cycles == 2'd3)
       checks_on <= 1'b1;
   end
 
diff --git a/rtl/tkf_ring_node.sv b/rtl/tkf_ring_node.sv
index b81a098..eed2c73 100644
--- a/rtl/tkf_ring_node.sv
+++ b/rtl/tkf_ring_node.sv
@@ -213,16 +213,19 @@ module tkf_ring_node
   assign ring_out_valid = out_valid_q & ~rst;
 
   // assertions start after three cycles of reset, because the state before it is random
-  // and the synchronizer can start with a short false reset
+  // and the synchronizer can start with a short false reset. a scan shift leaves scan data
+  // in the flops, so test_en stops them until the next reset of three cycles.
   logic [1:0] reset_cycles = 2'd0;
   logic       checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (!rst)
+    if (!rst || test_en)
       reset_cycles <= 2'd0;
     else if (reset_cycles != 2'd3)
       reset_cycles <= reset_cycles + 2'd1;
-    if (reset_cycles == 2'd3)
+    if (test_en)
+      checks_on <= 1'b0;
+    else if (reset_cycles == 2'd3)
       checks_on <= 1'b1;
   end
 
diff --git a/rtl/tkf_vec_in.sv b/rtl/tkf_vec_in.sv
index 15caa7d..3a9bc4c 100644
--- a/rtl/tkf_vec_in.sv
+++ b/rtl/tkf_vec_in.sv
@@ -238,16 +238,19 @@ module tkf_vec_in
   assign stall = streaming_q & ~ready_q & ~rate_hold;
 
   // assertions start after three cycles of reset, because the state before it is random
-  // and the synchronizer can start with a short false reset
+  // and the synchronizer can start with a short false reset. a scan shift leaves scan data
+  // in the flops, so test_en stops them until the next reset of three cycles.
   logic [1:0] reset_cycles = 2'd0;
   logic       checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (!rst)
+    if (!rst || test_en)
       reset_cycles <= 2'd0;
     else if (reset_cycles != 2'd3)
       reset_cycles <= reset_cycles + 2'd1;
-    if (reset_cycles == 2'd3)
+    if (test_en)
+      checks_on <= 1'b0;
+    else if (reset_cycles == 2'd3)
       checks_on <= 1'b1;
   end
 
