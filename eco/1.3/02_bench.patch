diff --git a/tb/retimer_model_pkg.sv b/tb/retimer_model_pkg.sv
index 5068776..36f0c36 100644
--- a/tb/retimer_model_pkg.sv
+++ b/tb/retimer_model_pkg.sv
@@ -226,7 +226,7 @@ package retimer_model_pkg;
         if (scaled_cost > 255)
           scaled_cost = 255;
         vetoes = occlusion_count(best_a) + occlusion_count(best_b);
-        if (!set.ignore_past_flags)
+        if (!(set.ignore_past_flags && set.phase >= 32))
           vetoes += occlusion_count(best_c);
         foreground = scaled_cost <= set.cost_limit && conf >= set.conf_limit && vetoes == 0;
 
diff --git a/tb/retimer_tb.sv b/tb/retimer_tb.sv
index 43322d4..c8d8a55 100644
--- a/tb/retimer_tb.sv
+++ b/tb/retimer_tb.sv
@@ -53,7 +53,7 @@ module retimer_tb;
   localparam bit [7:0] REG_BIST_FAIL_HIGH = 8'h12;
   localparam bit [7:0] REG_LANES = 8'h13;
   localparam bit [7:0] REG_REVISION = 8'h14;
-  localparam bit [7:0] REVISION = 8'h12;
+  localparam bit [7:0] REVISION = 8'h13;
 
   // status bits
   localparam int STATUS_CORE_RESET = 0;
@@ -164,6 +164,10 @@ module retimer_tb;
   int last_frame = 0;
   longint beats_taken = 0;
 
+  // records of a frame under the set that the core held before a ring and a core reset
+  frame_data former[int];
+  bit former_reported = 0;
+
   // input stall watch
   beat_t offered_beat;
   bit offered = 0;
@@ -338,6 +342,12 @@ module retimer_tb;
     item = expected.pop_front();
     if (stale_results > 0)
       stale_results--;
+    if (former.exists(item.frame) && !former_reported && out_tdata !== item.data
+        && out_tdata === retimer_model::block_result(former[item.frame], item.row, item.column)) begin
+      former_reported = 1;
+      fail($sformatf("frame %0d row %0d column %0d: got %h (%s), the result of the set held before both resets",
+                     item.frame, item.row, item.column, out_tdata, describe(out_tdata)));
+    end
     if (out_tdata !== item.data || out_tlast !== item.last || out_tuser !== item.first)
       fail($sformatf("frame %0d row %0d column %0d: got %h last %b first %b (%s), expected %h last %b first %b (%s)",
                      item.frame, item.row, item.column, out_tdata, out_tlast, out_tuser, describe(out_tdata),
@@ -966,14 +976,19 @@ module retimer_tb;
     return tx;
   endfunction
 
-  // blocks of rows first_row to last_row whose foreground ignore_past_flags decides
+  // blocks of rows first_row to last_row whose foreground the past field's flags decide
   function automatic int decisive_blocks(frame_tx tx, int first_row, int last_row);
     bit kept;
+    int kept_phase;
     bit [63:0] vetoed;
     bit [63:0] ignored;
     int count;
 
+    // ignore_past_flags acts only from phase 32, so the count is taken with phase bit 5 set and holds for
+    // frames of any phase. Apart from that rule the phase moves no foreground decision.
     kept = tx.data.set.ignore_past_flags;
+    kept_phase = tx.data.set.phase;
+    tx.data.set.phase = kept_phase | 32;
     count = 0;
     for (int row = first_row; row <= last_row; row++)
       for (int column = 0; column < tx.data.set.width; column++) begin
@@ -985,6 +1000,7 @@ module retimer_tb;
           count++;
       end
     tx.data.set.ignore_past_flags = kept;
+    tx.data.set.phase = kept_phase;
     return count;
   endfunction
 
@@ -1029,6 +1045,54 @@ module retimer_tb;
     tx.expect_results(expected);
   endfunction
 
+  // results of rows first_row to last_row alone, for a frame that a core reset cuts
+  function automatic void expect_rows(frame_tx tx, int first_row, int last_row);
+    for (int row = first_row; row <= last_row; row++)
+      for (int column = 0; column < tx.data.set.width; column++) begin
+        result_t item;
+        item.data = retimer_model::block_result(tx.data, row, column);
+        item.last = column == tx.data.set.width - 1;
+        item.first = row == 0 && column == 0;
+        item.frame = tx.id;
+        item.row = row;
+        item.column = column;
+        expected.push_back(item);
+      end
+  endfunction
+
+  // The first rows of a frame of set.height rows. Only these are made and sent. The model's window takes the
+  // full height, and output rows up to rows - 4 read no row beyond them.
+  function automatic frame_tx new_first_rows(frame_set_t set, int rows);
+    frame_set_t part;
+    frame_tx tx;
+
+    part = set;
+    part.height = rows;
+    tx = new(next_frame_id, stimulus::make_flagged_fields(part, 0, 95, 50));
+    next_frame_id++;
+    tx.data.set.height = set.height;
+    frames[tx.id] = tx;
+    delivered[tx.id] = 0;
+    previous_frame[tx.id] = last_frame;
+    last_frame = tx.id;
+    return tx;
+  endfunction
+
+  // the same records under another set of the same stored width
+  function automatic frame_data under_set(frame_data data, frame_set_t set, int rows);
+    frame_set_t part;
+    frame_data copy;
+
+    part = set;
+    part.height = rows;
+    copy = new(part);
+    copy.past = data.past;
+    copy.current = data.current;
+    copy.next = data.next;
+    copy.set = set;
+    return copy;
+  endfunction
+
   function automatic void queue_beats(frame_tx tx, int first, int last);
     for (int i = first; i < last; i++)
       input_queue.push_back(tx.beats[i]);
@@ -1965,6 +2029,7 @@ module retimer_tb;
     // writes to REVISION change no register
     ring_write(REG_LAYER_CONTROL, 8'h01);
     values = '{8'h00, 8'hff, 8'h5c, 8'h13};
+    values.push_back(8'h12);
     foreach (values[i]) begin
       ring_access(2'd1, NODE, REG_REVISION, values[i], response);
       if (response !== REVISION)
@@ -2090,9 +2155,198 @@ module retimer_tb;
     tx = new_layer_frame(set);
     send_frame(tx);
     wait_results();
+    run_layer_phase();
     $display("past field's flags decide foreground in %0d blocks", decided_blocks);
   endtask
 
+  // PHASE and ignore_past_flags alone, committed
+  task automatic commit_layer(frame_set_t set);
+    ring_write(REG_PHASE, 8'(set.phase));
+    ring_write(REG_LAYER_CONTROL, {7'd0, set.ignore_past_flags});
+    ring_write(REG_CONTROL, 8'h01);
+    wait_transit();
+  endtask
+
+  task automatic run_layer_phase();
+    frame_set_t set;
+    frame_set_t next;
+    frame_tx current;
+    frame_tx following;
+    int phases[$];
+    bit flags[$];
+    int split;
+    int next_split;
+
+    set = make_set(20, 2, 0, 0, 8, 40, 20, 60);
+    set.ignore_past_flags = 1;
+    ready_percent = 90;
+    input_gap_percent = 5;
+    ring_write(REG_LAYER_CONTROL, 8'h01);
+    configure(set);
+
+    // Each commit changes PHASE bit 5, ignore_past_flags or both in the middle of a frame. With 3 rows in, no
+    // row of the frame has started yet, and with 6 in, rows 0 to 2 may have.
+    phases = '{24, 63, 32, 31, 32, 0, 33, 5, 31};
+    flags = '{1, 1, 0, 1, 1, 0, 1, 1, 0};
+    split = 3;
+    current = new_layer_frame(set);
+    start_frame(current);
+    queue_beats(current, 0, current.row_start(split));
+    wait_input_idle();
+    foreach (phases[i]) begin
+      next = set;
+      next.phase = phases[i];
+      next.ignore_past_flags = flags[i];
+      commit_layer(next);
+      queue_beats(current, current.row_start(split), current.beats.size());
+      next_split = i % 2 == 0 ? 6 : 3;
+      following = new_layer_frame(next);
+      start_frame(following);
+      queue_beats(following, 0, following.row_start(next_split));
+
+      // the last rows wait at the output while the next frame starts with the new set
+      if (decisive_blocks(current, set.height - 2, set.height - 1) == 0
+          || decisive_blocks(following, 0, 1) == 0)
+        fail($sformatf("bench: frames %0d and %0d have no block at their seam that the past field's flags decide",
+                       current.id, following.id));
+      wait_delivered(current, (set.height - 2) * set.width + 3);
+      ready_stop = 1;
+      wait_cycles(2500);
+      if (!frame_start_cycle.exists(following.id))
+        fail($sformatf("bench: frame %0d did not start while the last rows of frame %0d waited", following.id,
+                       current.id));
+      ready_stop = 0;
+      wait_input_idle();
+      current = following;
+      split = next_split;
+    end
+    queue_beats(current, current.row_start(split), current.beats.size());
+    wait_results();
+
+    // below phase 32 the bit leaves the current and next fields' flags as they were
+    next.phase = 17;
+    next.ignore_past_flags = 1;
+    commit_layer(next);
+    current = new_layer_frame(next, 1);
+    send_frame(current);
+    current = new_layer_frame(next, 2);
+    send_frame(current);
+    current = new_frame(next, STYLE_MIXED, 95, 8);
+    send_frame(current);
+    wait_results();
+  endtask
+
+  // A set committed and run, then a ring reset and a core reset with no commit between. The core then runs with
+  // the reset values, and a commit after them is taken at the start of frame that follows it.
+  task automatic ring_then_core_reset(frame_set_t held, frame_set_t later, int commits, int gap);
+    frame_set_t reset_values;
+    frame_set_t last;
+    frame_tx tx;
+    frame_tx cut;
+    bit [63:0] reset_result;
+    bit [63:0] held_result;
+    int count;
+
+    reset_values = make_set(240, 8, 0, 0, 540, 32, 32, 64);
+    ring_write(REG_LAYER_CONTROL, {7'd0, held.ignore_past_flags});
+    repeat (commits)
+      configure(held);
+    tx = new_layer_frame(held);
+    send_frame(tx);
+    wait_results();
+
+    // ring reset, then core reset, no commit between
+    ring_reset_assert();
+    repeat (4)
+      @(negedge ring_clk);
+    ring_rst_n = 1;
+    repeat (gap)
+      @(posedge ring_clk);
+    core_reset(20);
+    wait_transit();
+    expect_register(REG_LAYER_CONTROL, 8'h00);
+    expect_register(REG_PHASE, 8'h20);
+    expect_register(REG_WIDTH, 8'd239);
+
+    // The first frame after them has the reset height of 540 rows, more than a run has time for. It is sent
+    // up to row 9 and cut by a core reset, and rows 0 to 6, which need no later row, are checked.
+    cut = new_first_rows(reset_values, 10);
+    former[cut.id] = under_set(cut.data, held, 10);
+    count = 0;
+    for (int row = 0; row < 7; row++)
+      for (int column = 0; column < reset_values.width; column++) begin
+        reset_result = retimer_model::block_result(cut.data, row, column);
+        held_result = retimer_model::block_result(former[cut.id], row, column);
+        if (reset_result[60] != held_result[60])
+          count++;
+      end
+    $display("frame %0d: %0d blocks whose foreground tells the reset values from the set held before", cut.id,
+             count);
+    if (10 * count < 7 * reset_values.width)
+      fail($sformatf("bench: only %0d blocks of frame %0d tell the reset values from the set held before",
+                     count, cut.id));
+    expect_rows(cut, 0, 4);
+    queue_beats(cut, 0, cut.row_start(8));
+    wait_delivered(cut, 5 * reset_values.width);
+
+    // a commit in that frame leaves the rows that start after it with the reset values
+    ring_write(REG_LAYER_CONTROL, {7'd0, later.ignore_past_flags});
+    configure(later);
+    expect_rows(cut, 5, 6);
+    queue_beats(cut, cut.row_start(8), cut.beats.size());
+    wait_delivered(cut, 7 * reset_values.width);
+    wait_cycles(1000);
+
+    // a core reset cuts the frame, and the next frame runs with the committed set
+    aborted[cut.id] = 1;
+    core_reset(20);
+    wait_transit();
+    tx = new_layer_frame(later);
+    start_frame(tx);
+    queue_beats(tx, 0, tx.row_start(4));
+    wait_input_idle();
+
+    // a commit in the middle of a frame, taken at the next start of frame
+    last = later;
+    last.phase = later.phase ^ 32;
+    commit_layer(last);
+    queue_beats(tx, tx.row_start(4), tx.beats.size());
+    tx = new_layer_frame(last);
+    send_frame(tx);
+    wait_results();
+  endtask
+
+  task automatic run_reset_sequence();
+    frame_set_t held;
+    frame_set_t later;
+
+    ready_percent = 90;
+    input_gap_percent = 5;
+
+    // a ring reset first, so that each sequence knows the commits since the last one
+    ring_reset_assert();
+    repeat (4)
+      @(negedge ring_clk);
+    ring_rst_n = 1;
+    repeat (4)
+      @(posedge ring_clk);
+
+    // The held sets share the reset geometry but no other value, and are 11 rows high, so that a core that kept
+    // one would give the checked rows, with other contents.
+    held = make_set(240, 8, 0, 0, 11, 48, 40, 50);
+    held.ignore_past_flags = 1;
+    later = make_set(24, 3, 1, 0, 8, 36, 24, 60);
+    later.ignore_past_flags = 1;
+    ring_then_core_reset(held, later, 1, 6);
+
+    // four commits since the last ring reset, and the core reset right after the ring's
+    held = make_set(240, 8, 0, 0, 11, 63, 28, 90);
+    held.ignore_past_flags = 1;
+    later = make_set(20, 2, 0, 1, 7, 8, 30, 70);
+    later.ignore_past_flags = 1;
+    ring_then_core_reset(held, later, 2, 1);
+  endtask
+
   task automatic final_checks();
     bit [7:0] status;
     wait_results();
@@ -2159,6 +2413,8 @@ module retimer_tb;
     endcase
     if (then_name == "layer")
       run_layer();
+    else if (then_name == "reset_sequence")
+      run_reset_sequence();
     else if (then_name != "")
       fail($sformatf("unknown test %s", then_name));
     final_checks();
diff --git a/design.json b/design.json
index fd7b427..c47a063 100644
--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
     "plusargs": [
       "+test=workload",
       "+test=core_reset",
-      "+test=ring_reset",
+      "+test=ring_reset +then=reset_sequence",
       "+test=short_reset",
       "+test=config_change",
       "+test=vertical",
