diff --git a/rtl/layer_unit.sv b/rtl/layer_unit.sv
index 0062c0e..d1ed918 100644
--- a/rtl/layer_unit.sv
+++ b/rtl/layer_unit.sv
@@ -30,6 +30,7 @@ module layer_unit
   localparam int SURVIVOR_CONF = 40;
   localparam int SURVIVOR_COST = 64;
   localparam int SURVIVOR_FLAGS = 76;
+  localparam int SURVIVOR_PAST_FLAGS = 80;
   localparam int SURVIVOR_BITS = 82;
 
   // row being read
@@ -38,6 +39,7 @@ module layer_unit
   logic [7:0] width_m1;
   logic [7:0] cost_limit;
   logic [7:0] conf_limit;
+  logic       ignore_past_flags;
   logic [7:0] column;
 
   // read, return and capture stages
@@ -110,12 +112,14 @@ module layer_unit
       width_m1 <= 8'd0;
       cost_limit <= 8'd0;
       conf_limit <= 8'd0;
+      ignore_past_flags <= 1'b0;
       buffer_read_pair <= 1'b0;
     end else if (row_ready_valid && row_ready_ready) begin
       row_first <= row_ready_first;
       width_m1 <= row_ready_config[CFG_WIDTH_M1 +: 8];
       cost_limit <= row_ready_config[CFG_COST_LIMIT +: 8];
       conf_limit <= row_ready_config[CFG_CONF_LIMIT +: 8];
+      ignore_past_flags <= row_ready_config[CFG_IGNORE_PAST_FLAGS];
       buffer_read_pair <= row_ready_pair;
     end
   end
@@ -185,10 +189,12 @@ module layer_unit
 
   assign cost = capture_data[SURVIVOR_COST +: 12];
   assign conf = capture_data[SURVIVOR_CONF +: 8];
+  // the past field's flags may be left out of the veto
   assign foreground = capture_data[SURVIVOR_CHAIN_VALID]
                       && cost[11:4] <= cost_limit
                       && conf >= conf_limit
-                      && capture_data[SURVIVOR_FLAGS +: 6] == 6'd0;
+                      && capture_data[SURVIVOR_FLAGS +: 4] == 4'd0
+                      && (ignore_past_flags || capture_data[SURVIVOR_PAST_FLAGS +: 2] == 2'd0);
 
   always_comb begin
     result = capture_data[63:0];
diff --git a/rtl/retimer_pkg.sv b/rtl/retimer_pkg.sv
index 7ea32ac..4070ebf 100644
--- a/rtl/retimer_pkg.sv
+++ b/rtl/retimer_pkg.sv
@@ -1,7 +1,7 @@
 package retimer_pkg;
 
   // register set
-  localparam int CONFIG_BITS = 46;
+  localparam int CONFIG_BITS = 47;
   localparam int CFG_WIDTH_M1 = 0;
   localparam int CFG_MARGIN = 8;
   localparam int CFG_LEFT_EDGE = 12;
@@ -10,6 +10,7 @@ package retimer_pkg;
   localparam int CFG_PHASE = 24;
   localparam int CFG_COST_LIMIT = 30;
   localparam int CFG_CONF_LIMIT = 38;
+  localparam int CFG_IGNORE_PAST_FLAGS = 46;
 
   // vector record
   localparam int REC_VX = 0;
diff --git a/rtl/revision_tie.sv b/rtl/revision_tie.sv
new file mode 100644
index 0000000..ddc50ec
--- /dev/null
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,23 @@
+module revision_tie #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // both levels are kept, and the unused one waits for a metal change
+  (* dont_touch = "true" *)
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  (* dont_touch = "true" *)
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 4cadedc..927a2ae 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -35,12 +35,15 @@ module ring_node
   localparam logic [7:0] ADDRESS_PHASE = 8'h06;
   localparam logic [7:0] ADDRESS_COST_LIMIT = 8'h07;
   localparam logic [7:0] ADDRESS_CONF_LIMIT = 8'h08;
+  localparam logic [7:0] ADDRESS_LAYER_CONTROL = 8'h09;
   localparam logic [7:0] ADDRESS_STATUS = 8'h10;
   localparam logic [7:0] ADDRESS_BIST_FAIL_LOW = 8'h11;
   localparam logic [7:0] ADDRESS_BIST_FAIL_HIGH = 8'h12;
   localparam logic [7:0] ADDRESS_LANES = 8'h13;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h14;
 
   localparam logic [7:0] BLOCK_ID = 8'h5A;
+  localparam logic [7:0] BLOCK_REVISION = 8'h12;
   localparam logic [7:0] RESET_WIDTH = 8'd239;
   localparam logic [5:0] RESET_MARGIN = 6'h08;
   localparam logic [7:0] RESET_HEIGHT_LOW = 8'h1C;
@@ -126,6 +129,7 @@ module ring_node
   logic [5:0] phase;
   logic [7:0] cost_limit;
   logic [7:0] conf_limit;
+  logic       ignore_past_flags;
   logic       shadow_clk;
 
   clock_gate u_gate_shadow (
@@ -144,6 +148,7 @@ module ring_node
       phase <= RESET_PHASE;
       cost_limit <= RESET_COST_LIMIT;
       conf_limit <= RESET_CONF_LIMIT;
+      ignore_past_flags <= 1'b0;
     end else if (write_access) begin
       case (register_address)
         ADDRESS_WIDTH: width <= in_data;
@@ -153,6 +158,7 @@ module ring_node
         ADDRESS_PHASE: phase <= in_data[5:0];
         ADDRESS_COST_LIMIT: cost_limit <= in_data;
         ADDRESS_CONF_LIMIT: conf_limit <= in_data;
+        ADDRESS_LAYER_CONTROL: ignore_past_flags <= in_data[0];
         default: ;
       endcase
     end
@@ -170,6 +176,7 @@ module ring_node
     shadow_config[CFG_PHASE +: 6] = phase;
     shadow_config[CFG_COST_LIMIT +: 8] = cost_limit;
     shadow_config[CFG_CONF_LIMIT +: 8] = conf_limit;
+    shadow_config[CFG_IGNORE_PAST_FLAGS] = ignore_past_flags;
   end
 
   // stored width W + 2M must fit the 256 columns of the band
@@ -236,7 +243,7 @@ module ring_node
 
   always_ff @(posedge committed_clk) begin
     if (ring_rst) begin
-      committed_config <= {RESET_CONF_LIMIT, RESET_COST_LIMIT, RESET_PHASE, RESET_HEIGHT_HIGH,
+      committed_config <= {1'b0, RESET_CONF_LIMIT, RESET_COST_LIMIT, RESET_PHASE, RESET_HEIGHT_HIGH,
                            RESET_HEIGHT_LOW, RESET_MARGIN, RESET_WIDTH};
     end else if (commit_queued && !in_transit) begin
       if (shadow_acceptable) begin
@@ -265,6 +272,17 @@ module ring_node
     end
   end
 
+  // revision code
+  // Each bit is taken from a tie cell that stands beside one of the other level, so that a change of
+  // metal and vias alone can set a new revision.
+  logic [7:0] revision;
+
+  for (genvar i = 0; i < 8; i++) begin : revision_bit
+    revision_tie #(.VALUE(BLOCK_REVISION[i])) u_tie (
+      .value (revision[i])
+    );
+  end
+
   // register read
   logic [7:0] status;
   logic [7:0] read_value;
@@ -287,7 +305,9 @@ module ring_node
       ADDRESS_STATUS: read_value = status;
       ADDRESS_BIST_FAIL_LOW: read_value = bist_fail[7:0];
       ADDRESS_BIST_FAIL_HIGH: read_value = {commit_refused, 5'd0, bist_fail[9:8]};
+      ADDRESS_LAYER_CONTROL: read_value = {7'd0, ignore_past_flags};
       ADDRESS_LANES: read_value = 8'(LANES);
+      ADDRESS_REVISION: read_value = revision;
       default: read_value = 8'd0;
     endcase
   end
@@ -301,6 +321,7 @@ module ring_node
       ADDRESS_PHASE: written_value = {2'd0, in_data[5:0]};
       ADDRESS_COST_LIMIT: written_value = in_data;
       ADDRESS_CONF_LIMIT: written_value = in_data;
+      ADDRESS_LAYER_CONTROL: written_value = {7'd0, in_data[0]};
       default: written_value = read_value;
     endcase
   end
diff --git a/design.json b/design.json
index 09079c2..fd7b427 100644
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/ingest.sv",
     "rtl/layer_unit.sv",
     "rtl/egress.sv",
+    "rtl/revision_tie.sv",
     "rtl/ring_node.sv",
     "rtl/config_sync.sv",
     "rtl/memory_bist.sv",
