diff --git a/tb/retimer_model_pkg.sv b/tb/retimer_model_pkg.sv
index de031f1..5068776 100644
--- a/tb/retimer_model_pkg.sv
+++ b/tb/retimer_model_pkg.sv
@@ -9,6 +9,7 @@ package retimer_model_pkg;
     int phase;
     int cost_limit;
     int conf_limit;
+    bit ignore_past_flags;
   } frame_set_t;
 
   // candidate offsets and penalties
@@ -211,6 +212,7 @@ package retimer_model_pkg;
         int py;
         int conf;
         int scaled_cost;
+        int vetoes;
         bit foreground;
 
         px = (best_vx * set.phase) >>> 6;
@@ -223,8 +225,10 @@ package retimer_model_pkg;
         scaled_cost = best_cost >> 4;
         if (scaled_cost > 255)
           scaled_cost = 255;
-        foreground = scaled_cost <= set.cost_limit && conf >= set.conf_limit
-                  && occlusion_count(best_a) + occlusion_count(best_b) + occlusion_count(best_c) == 0;
+        vetoes = occlusion_count(best_a) + occlusion_count(best_b);
+        if (!set.ignore_past_flags)
+          vetoes += occlusion_count(best_c);
+        foreground = scaled_cost <= set.cost_limit && conf >= set.conf_limit && vetoes == 0;
 
         result[10:0] = best_vx[10:0];
         result[19:11] = best_vy[8:0];
diff --git a/tb/retimer_stimulus_pkg.sv b/tb/retimer_stimulus_pkg.sv
index 29d7fc5..c368de6 100644
--- a/tb/retimer_stimulus_pkg.sv
+++ b/tb/retimer_stimulus_pkg.sv
@@ -148,6 +148,22 @@ package retimer_stimulus_pkg;
       return frame;
     endfunction
 
+    // occlusion flags in one field alone
+    static function frame_data make_flagged_fields(frame_set_t set, int field, int valid_percent, int flag_percent);
+      frame_data frame;
+
+      frame = make_fields(set, STYLE_MIXED, valid_percent, 0);
+      for (int row = 0; row < set.height; row++)
+        for (int column = 0; column < frame.stored; column++) begin
+          bit [31:0] record;
+          record = frame.get(field, row, column);
+          record[29] = chance(flag_percent);
+          record[30] = chance(flag_percent);
+          frame.put(field, row, column, record);
+        end
+      return frame;
+    endfunction
+
     static function beat_t stray_beat(int frame, bit start, int field);
       beat_t beat;
       for (int k = 0; k < 4; k++)
diff --git a/tb/retimer_tb.sv b/tb/retimer_tb.sv
index 02f07a6..43322d4 100644
--- a/tb/retimer_tb.sv
+++ b/tb/retimer_tb.sv
@@ -47,10 +47,13 @@ module retimer_tb;
   localparam bit [7:0] REG_PHASE = 8'h06;
   localparam bit [7:0] REG_COST_LIMIT = 8'h07;
   localparam bit [7:0] REG_CONF_LIMIT = 8'h08;
+  localparam bit [7:0] REG_LAYER_CONTROL = 8'h09;
   localparam bit [7:0] REG_STATUS = 8'h10;
   localparam bit [7:0] REG_BIST_FAIL_LOW = 8'h11;
   localparam bit [7:0] REG_BIST_FAIL_HIGH = 8'h12;
   localparam bit [7:0] REG_LANES = 8'h13;
+  localparam bit [7:0] REG_REVISION = 8'h14;
+  localparam bit [7:0] REVISION = 8'h12;
 
   // status bits
   localparam int STATUS_CORE_RESET = 0;
@@ -131,6 +134,7 @@ module retimer_tb;
 
   // run options
   string test_name = "workload";
+  string then_name = "";
   int seed = 1;
   int lanes = 4;
   real watchdog_us = 1000.0;
@@ -197,6 +201,7 @@ module retimer_tb;
   int results_occluded = 0;
   int results_saturated = 0;
   int candidate_count[16];
+  int decided_blocks = 0;
 
   // ring side
   longint ring_cycle = 0;
@@ -217,6 +222,7 @@ module retimer_tb;
 
   // ring register model
   bit [7:0] shadow[2:8];
+  bit [7:0] layer_control;
   bit commit_refused = 0;
   int bist_requests = 0;
 
@@ -266,6 +272,7 @@ module retimer_tb;
     shadow[6] = 8'h20;
     shadow[7] = 8'h20;
     shadow[8] = 8'h40;
+    layer_control = 8'h00;
     commit_refused = 0;
   endfunction
 
@@ -274,7 +281,9 @@ module retimer_tb;
       REG_ID: return 8'h5a;
       REG_WIDTH, REG_MARGIN, REG_HEIGHT_LOW, REG_HEIGHT_HIGH, REG_PHASE, REG_COST_LIMIT, REG_CONF_LIMIT:
         return shadow[address];
+      REG_LAYER_CONTROL: return layer_control;
       REG_BIST_FAIL_HIGH: return {commit_refused, 7'd0};
+      REG_REVISION: return REVISION;
       default: return 8'h00;
     endcase
   endfunction
@@ -290,6 +299,7 @@ module retimer_tb;
       REG_HEIGHT_LOW: shadow[address] = data;
       REG_HEIGHT_HIGH: shadow[address] = data & 8'h03;
       REG_PHASE: shadow[address] = data & 8'h3f;
+      REG_LAYER_CONTROL: layer_control = data & 8'h01;
       REG_CONTROL: begin
         if (data[0]) begin
           width = int'(shadow[2]) + 1;
@@ -761,6 +771,8 @@ module retimer_tb;
         registers[5] = 8'(request.set.cost_limit);
         registers[6] = 8'(request.set.conf_limit);
         registers[7] = 8'h01;
+        if (layer_control[0] != request.set.ignore_past_flags)
+          fail("bench: LAYER_CONTROL does not hold the set's ignore_past_flags");
         for (int i = 0; i < (request.operation == RING_CONFIGURE ? 8 : 7); i++)
           ring_transaction({2'd1, NODE}, i == 7 ? REG_CONTROL : 8'(REG_WIDTH + i), registers[i], value);
         if (request.operation == RING_CONFIGURE && commit_refused)
@@ -924,6 +936,7 @@ module retimer_tb;
     set.phase = phase;
     set.cost_limit = cost_limit;
     set.conf_limit = conf_limit;
+    set.ignore_past_flags = 0;
     return set;
   endfunction
 
@@ -953,6 +966,61 @@ module retimer_tb;
     return tx;
   endfunction
 
+  // blocks of rows first_row to last_row whose foreground ignore_past_flags decides
+  function automatic int decisive_blocks(frame_tx tx, int first_row, int last_row);
+    bit kept;
+    bit [63:0] vetoed;
+    bit [63:0] ignored;
+    int count;
+
+    kept = tx.data.set.ignore_past_flags;
+    count = 0;
+    for (int row = first_row; row <= last_row; row++)
+      for (int column = 0; column < tx.data.set.width; column++) begin
+        tx.data.set.ignore_past_flags = 0;
+        vetoed = retimer_model::block_result(tx.data, row, column);
+        tx.data.set.ignore_past_flags = 1;
+        ignored = retimer_model::block_result(tx.data, row, column);
+        if (vetoed[60] != ignored[60])
+          count++;
+      end
+    tx.data.set.ignore_past_flags = kept;
+    return count;
+  endfunction
+
+  // blocks whose chain is valid and within both limits, but not foreground
+  function automatic int vetoed_blocks(frame_tx tx);
+    bit [63:0] result;
+    int count;
+
+    count = 0;
+    for (int row = 0; row < tx.data.set.height; row++)
+      for (int column = 0; column < tx.data.set.width; column++) begin
+        result = retimer_model::block_result(tx.data, row, column);
+        if (result[61] && !result[60] && result[55:48] <= tx.data.set.cost_limit
+            && result[47:40] >= tx.data.set.conf_limit)
+          count++;
+      end
+    return count;
+  endfunction
+
+  // Occlusion flags in one field alone. A tenth of the blocks or more must have their foreground decided by
+  // those flags, or the frame could not tell a wrong veto from a right one.
+  function automatic frame_tx new_layer_frame(frame_set_t set, int field = 0);
+    frame_tx tx;
+    int count;
+
+    tx = new(next_frame_id, stimulus::make_flagged_fields(set, field, 95, 50));
+    next_frame_id++;
+    count = field == 0 ? decisive_blocks(tx, 0, set.height - 1) : vetoed_blocks(tx);
+    if (10 * count < set.width * set.height)
+      fail($sformatf("bench: frame %0d has only %0d blocks whose foreground the flags of field %0d decide", tx.id,
+                     count, field));
+    if (field == 0)
+      decided_blocks += count;
+    return tx;
+  endfunction
+
   function automatic void start_frame(frame_tx tx);
     frames[tx.id] = tx;
     delivered[tx.id] = 0;
@@ -1218,6 +1286,8 @@ module retimer_tb;
     expect_register(REG_CONF_LIMIT, 8'h40);
     expect_register(REG_BIST_FAIL_LOW, 8'h00);
     expect_register(REG_BIST_FAIL_HIGH, 8'h00);
+    expect_register(REG_LAYER_CONTROL, 8'h00);
+    expect_register(REG_REVISION, REVISION);
 
     // status is sent again, so the sticky flag shows once more
     expect_flags(8'h80);
@@ -1694,10 +1764,12 @@ module retimer_tb;
     expect_register(REG_CONF_LIMIT, 8'h40);
     expect_register(REG_BIST_FAIL_LOW, 8'h00);
     expect_register(REG_BIST_FAIL_HIGH, 8'h00);
+    expect_register(REG_LAYER_CONTROL, 8'h00);
+    expect_register(REG_REVISION, REVISION);
     ring_read(REG_LANES, lane_count);
     if (lane_count < 3 || lane_count > 5)
       fail($sformatf("LANES reads %0d, outside 3 to 5", lane_count));
-    unused = '{8'h09, 8'h0a, 8'h0f, 8'h14, 8'h1f, 8'h20, 8'h42, 8'h80, 8'hff};
+    unused = '{8'h0a, 8'h0b, 8'h0f, 8'h15, 8'h1f, 8'h20, 8'h42, 8'h80, 8'hff};
     foreach (unused[i])
       expect_register(unused[i], 8'h00);
 
@@ -1706,12 +1778,14 @@ module retimer_tb;
     ring_write(REG_STATUS, 8'hff);
     ring_write(REG_BIST_FAIL_LOW, 8'hff);
     ring_write(REG_BIST_FAIL_HIGH, 8'hff);
-    ring_write(8'h09, 8'h55);
+    ring_write(REG_REVISION, 8'hff);
+    ring_write(8'h15, 8'h55);
     ring_write(8'ha0, 8'h33);
     expect_register(REG_ID, 8'h5a);
     expect_register(REG_BIST_FAIL_LOW, 8'h00);
     expect_register(REG_BIST_FAIL_HIGH, 8'h00);
-    expect_register(8'h09, 8'h00);
+    expect_register(REG_REVISION, REVISION);
+    expect_register(8'h15, 8'h00);
     expect_register(8'ha0, 8'h00);
 
     set = make_set(16, 2, 1, 0, 6, 12, 30, 80);
@@ -1866,6 +1940,159 @@ module retimer_tb;
     wait_results();
   endtask
 
+  task automatic run_layer();
+    frame_set_t set;
+    frame_set_t ignoring;
+    frame_set_t wide;
+    frame_tx first;
+    frame_tx second;
+    frame_tx third;
+    frame_tx tx;
+    bit [7:0] response;
+    bit [7:0] values[$];
+
+    // revision, and the reserved bits of LAYER_CONTROL
+    expect_register(REG_ID, 8'h5a);
+    expect_register(REG_REVISION, REVISION);
+    values = '{8'hff, 8'hfe, 8'h81, 8'h00, 8'h01, 8'h7e};
+    foreach (values[i]) begin
+      ring_access(2'd1, NODE, REG_LAYER_CONTROL, values[i], response);
+      if (response !== {7'd0, values[i][0]})
+        fail($sformatf("write of %h to LAYER_CONTROL answered %h", values[i], response));
+      expect_register(REG_LAYER_CONTROL, {7'd0, values[i][0]});
+    end
+
+    // writes to REVISION change no register
+    ring_write(REG_LAYER_CONTROL, 8'h01);
+    values = '{8'h00, 8'hff, 8'h5c, 8'h13};
+    foreach (values[i]) begin
+      ring_access(2'd1, NODE, REG_REVISION, values[i], response);
+      if (response !== REVISION)
+        fail($sformatf("write of %h to REVISION answered %h", values[i], response));
+    end
+    for (int address = 0; address <= 8'h17; address++)
+      if (address != REG_STATUS && address != REG_LANES)
+        expect_register(8'(address), register_value(8'(address)));
+
+    set = make_set(20, 2, 0, 0, 8, 37, 20, 60);
+    ignoring = set;
+    ignoring.ignore_past_flags = 1;
+    ready_percent = 90;
+    input_gap_percent = 5;
+    ring_write(REG_LAYER_CONTROL, 8'h00);
+    configure(set);
+
+    // a commit in the middle of a frame takes effect at the next start of frame
+    first = new_layer_frame(set);
+    start_frame(first);
+    queue_beats(first, 0, first.row_start(3));
+    wait_input_idle();
+    ring_write(REG_LAYER_CONTROL, 8'h01);
+    ring_write(REG_CONTROL, 8'h01);
+    wait_transit();
+    queue_beats(first, first.row_start(3), first.beats.size());
+    second = new_layer_frame(ignoring);
+    start_frame(second);
+    queue_beats(second, 0, second.row_start(4));
+
+    // the first frame's last rows wait at the output while the second frame starts with the new set
+    if (decisive_blocks(first, set.height - 2, set.height - 1) == 0)
+      fail("bench: the last rows of the first frame have no block that the past field's flags decide");
+    wait_delivered(first, (set.height - 2) * set.width + 3);
+    ready_stop = 1;
+    wait_cycles(2500);
+    if (!frame_start_cycle.exists(second.id))
+      fail("bench: the second frame did not start while the first frame's last rows waited");
+    ready_stop = 0;
+
+    // back to zero while the second frame is in progress
+    wait_input_idle();
+    ring_write(REG_LAYER_CONTROL, 8'h00);
+    ring_write(REG_CONTROL, 8'h01);
+    wait_transit();
+    queue_beats(second, second.row_start(4), second.beats.size());
+    third = new_layer_frame(set);
+    send_frame(third);
+
+    // a write without a commit changes only the shadow
+    wait_delivered(third, set.width);
+    ring_write(REG_LAYER_CONTROL, 8'h01);
+    expect_register(REG_LAYER_CONTROL, 8'h01);
+    tx = new_layer_frame(set);
+    send_frame(tx);
+    wait_results();
+
+    // a refused commit carries no part of the set
+    ring_write(REG_WIDTH, 8'd239);
+    ring_write(REG_MARGIN, 8'h09);
+    ring_write(REG_CONTROL, 8'h01);
+    expect_register(REG_BIST_FAIL_HIGH, 8'h80);
+    tx = new_layer_frame(set);
+    send_frame(tx);
+    wait_results();
+
+    // another geometry, committed between frames
+    wide = make_set(30, 3, 1, 0, 6, 50, 16, 80);
+    wide.ignore_past_flags = 1;
+    configure(wide);
+    expect_register(REG_BIST_FAIL_HIGH, 8'h00);
+    tx = new_layer_frame(wide);
+    send_frame(tx);
+
+    // the current and next fields' flags still veto foreground
+    tx = new_layer_frame(wide, 2);
+    send_frame(tx);
+    tx = new_layer_frame(wide, 1);
+    send_frame(tx);
+    tx = new_frame(wide, STYLE_MIXED, 95, 8);
+    send_frame(tx);
+    wait_results();
+
+    // a commit queued behind a set in transit, with the core clock held so that no acknowledgement comes
+    @(negedge clk);
+    clk_enable = 0;
+    ring_write(REG_LAYER_CONTROL, 8'h00);
+    ring_write(REG_CONTROL, 8'h01);
+    read_status(response);
+    if (!response[STATUS_TRANSIT])
+      fail($sformatf("status %h: no set in transit while the core clock is held", response));
+    ring_write(REG_LAYER_CONTROL, 8'h01);
+    ring_write(REG_CONTROL, 8'h01);
+    repeat (3)
+      @(posedge ring_clk);
+    clk_enable = 1;
+    wait_transit();
+    tx = new_layer_frame(wide);
+    send_frame(tx);
+    wait_results();
+
+    // after a core reset the ring node sends the committed set again, the bit included
+    core_reset(20);
+    wait_transit();
+    tx = new_layer_frame(wide);
+    send_frame(tx);
+    wait_results();
+
+    // a ring reset clears the shadow, and the core keeps its set
+    ring_reset_assert();
+    repeat (4)
+      @(negedge ring_clk);
+    ring_rst_n = 1;
+    repeat (4)
+      @(posedge ring_clk);
+    expect_register(REG_LAYER_CONTROL, 8'h00);
+    expect_register(REG_REVISION, REVISION);
+    tx = new_layer_frame(wide);
+    send_frame(tx);
+    wait_results();
+
+    configure(set);
+    tx = new_layer_frame(set);
+    send_frame(tx);
+    wait_results();
+    $display("past field's flags decide foreground in %0d blocks", decided_blocks);
+  endtask
+
   task automatic final_checks();
     bit [7:0] status;
     wait_results();
@@ -1890,6 +2117,7 @@ module retimer_tb;
     foreach (candidate_count[i])
       candidate_count[i] = 0;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
@@ -1926,8 +2154,13 @@ module retimer_tb;
       "malformed": run_malformed();
       "commit": run_commit();
       "ring": run_ring();
+      "layer": run_layer();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (then_name == "layer")
+      run_layer();
+    else if (then_name != "")
+      fail($sformatf("unknown test %s", then_name));
     final_checks();
     finish_run();
   end
diff --git a/design.json b/design.json
index 09079c2..fd7b427 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +66,7 @@
       "+test=bist",
       "+test=backpressure",
       "+test=malformed",
-      "+test=commit",
+      "+test=commit +then=layer",
       "+test=ring"
     ],
     "timescale": "1ns/1ps"
