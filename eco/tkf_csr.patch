diff --git a/rtl/tkf_csr.sv b/rtl/tkf_csr.sv
index 911c52c..378000d 100644
--- a/rtl/tkf_csr.sv
+++ b/rtl/tkf_csr.sv
@@ -70,10 +70,10 @@ module tkf_csr
   logic                 ack_bad_q;
 
   logic                 pause_q;
-  logic [2:0]           error_q;
-  logic [2:0]           error_set;
-  logic [2:0]           error_clear;
-  logic [2:0]           error_next;
+  logic [3:0]           error_q;
+  logic [3:0]           error_set;
+  logic [3:0]           error_clear;
+  logic [3:0]           error_next;
   logic                 write_control;
   logic                 write_error;
   logic                 write_scratch;
@@ -131,7 +131,7 @@ module tkf_csr
       ADDR_STATUS:
         read_data = status_word;
       ADDR_ERROR:
-        read_data = {13'd0, error_q};
+        read_data = {12'd0, error_q};
       ADDR_LAST_STATUS:
         read_data = {8'd0, last_status_q};
       ADDR_QUERY_ROWS:
@@ -156,7 +156,7 @@ module tkf_csr
       ADDR_CONTROL:
         write_data = {15'd0, req_wdata[0]};
       ADDR_ERROR:
-        write_data = {13'd0, error_next};
+        write_data = {12'd0, error_next};
       ADDR_SCRATCH:
         write_data = req_wdata;
       default:
@@ -194,8 +194,10 @@ module tkf_csr
   assign write_error = access_write & (req_addr == ADDR_ERROR);
   assign write_scratch = access_write & (req_addr == ADDR_SCRATCH);
 
-  assign error_set = {err_scan, err_query, err_opcode};
-  assign error_clear = write_error ? req_wdata[2:0] : 3'd0;
+  // A performed access that is answered BAD_ADDRESS sets bit 3. A write to ERROR is legal, so that set never meets
+  // the clear of bit 3.
+  assign error_set = {perform & ~legal, err_scan, err_query, err_opcode};
+  assign error_clear = write_error ? req_wdata[3:0] : 4'd0;
   assign error_next = (error_q & ~error_clear) | error_set;
 
   // The streaming bit is registered like the finishing flag that the sequencer forms from it. The inserts of a
