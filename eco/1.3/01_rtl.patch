diff --git a/rtl/ingest.sv b/rtl/ingest.sv
index 1399b5c..72776c8 100644
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -416,6 +416,15 @@ module ingest
   assign queue_push = row_finished;
   assign queue_pop = queue_valid[0] && row_ready_ready;
 
+  // The past field's flags leave the veto only in frames whose instant lies nearer the next field, so the
+  // queue carries ignore_past_flags already combined with phase bit 5 of the same set.
+  logic [CONFIG_BITS-1:0] finished_config;
+
+  always_comb begin
+    finished_config = frame_config;
+    finished_config[CFG_IGNORE_PAST_FLAGS] = frame_config[CFG_IGNORE_PAST_FLAGS] && frame_config[CFG_PHASE + 5];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       frame_open <= 1'b0;
@@ -556,18 +565,18 @@ module ingest
       end else begin
         queue_pair[0] <= flight_pair;
         queue_first[0] <= flight_first;
-        queue_config[0] <= frame_config;
+        queue_config[0] <= finished_config;
       end
     end else if (queue_push && !queue_valid[0]) begin
       queue_pair[0] <= flight_pair;
       queue_first[0] <= flight_first;
-      queue_config[0] <= frame_config;
+      queue_config[0] <= finished_config;
     end
 
     if (queue_push && (queue_pop ? queue_valid[1] : queue_valid[0])) begin
       queue_pair[1] <= flight_pair;
       queue_first[1] <= flight_first;
-      queue_config[1] <= frame_config;
+      queue_config[1] <= finished_config;
     end
   end
 
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 927a2ae..57026c3 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -43,7 +43,7 @@ module ring_node
   localparam logic [7:0] ADDRESS_REVISION = 8'h14;
 
   localparam logic [7:0] BLOCK_ID = 8'h5A;
-  localparam logic [7:0] BLOCK_REVISION = 8'h12;
+  localparam logic [7:0] BLOCK_REVISION = 8'h13;
   localparam logic [7:0] RESET_WIDTH = 8'd239;
   localparam logic [5:0] RESET_MARGIN = 6'h08;
   localparam logic [7:0] RESET_HEIGHT_LOW = 8'h1C;
