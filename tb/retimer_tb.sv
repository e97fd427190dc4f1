module retimer_tb;

  import retimer_model_pkg::*;
  import retimer_stimulus_pkg::*;

  typedef struct {
    int kind;
    bit [7:0] data;
    bit response;
    longint packet;
  } ring_expect_t;

  typedef struct {
    int operation;
    int count;
    bit [7:0] bytes[12];
    bit valids[12];
    longint start_edge;
    frame_set_t set;
  } ring_request_t;

  // ring operations, carried out by one process
  localparam int RING_BYTES = 0;
  localparam int RING_ACCESS = 1;
  localparam int RING_EXPECT = 2;
  localparam int RING_WRITE_SET = 3;
  localparam int RING_CONFIGURE = 4;
  localparam int RING_TRANSIT = 5;
  localparam int RING_FLAGS = 6;

  // expected ring output byte
  localparam int RING_IDLE = 0;
  localparam int RING_BYTE = 1;
  localparam int RING_LOOSE = 2;
  localparam int RING_CAPTURE = 3;

  localparam int RING_LATENCY = 2;
  localparam bit [5:0] NODE = 6'd1;

  // ring registers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_WIDTH = 8'h02;
  localparam bit [7:0] REG_MARGIN = 8'h03;
  localparam bit [7:0] REG_HEIGHT_LOW = 8'h04;
  localparam bit [7:0] REG_HEIGHT_HIGH = 8'h05;
  localparam bit [7:0] REG_PHASE = 8'h06;
  localparam bit [7:0] REG_COST_LIMIT = 8'h07;
  localparam bit [7:0] REG_CONF_LIMIT = 8'h08;
  localparam bit [7:0] REG_LAYER_CONTROL = 8'h09;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_BIST_FAIL_LOW = 8'h11;
  localparam bit [7:0] REG_BIST_FAIL_HIGH = 8'h12;
  localparam bit [7:0] REG_LANES = 8'h13;
  localparam bit [7:0] REG_REVISION = 8'h14;
  // the release's revision code, from the bench defines of the design description; the bench does not build
  // without it
  localparam bit [7:0] REVISION = `RETIMER_REVISION;

  // status bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_TRANSIT = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAILED = 4;
  localparam int STATUS_SHORT_ROW = 5;
  localparam int STATUS_MISSING_LAST = 6;
  localparam int STATUS_BAD_BEAT = 7;
  localparam bit [7:0] STATUS_FLAGS = 8'he0;

  // the March test writes and reads every word of a 256-word macro at least once
  localparam int BIST_MIN_CYCLES = 512;

  // a beat with band room waits only behind the ingest write in its bank and the one ahead of it, and a bank
  // serves an ingest write within 8 cycles.
  localparam int READY_STALL_LIMIT = 16;

  // sustained block interval, as a ratio to the stall-free 36 / lanes cycles
  localparam real WORKLOAD_RATIO_LIMIT = 1.25;

  // clocks
  real clk_period_ns = 0.943;
  real clk_high_ns = 0.472;
  real clk_low_ns = 0.471;
  real ring_period_ns = 10.0;
  bit clk_enable = 1;
  logic clk = 0;
  logic ring_clk = 0;

  // ports
  logic rst_n = 0;
  logic [127:0] in_tdata = '0;
  logic in_tvalid = 0;
  wire in_tready;
  logic in_tlast = 0;
  logic [2:0] in_tuser = '0;
  wire [63:0] out_tdata;
  wire out_tvalid;
  logic out_tready = 0;
  wire out_tlast;
  wire out_tuser;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  retimer dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tdata(in_tdata),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string then_name = "";
  int seed = 1;
  int lanes = 4;
  real watchdog_us = 1000.0;

  // verdict
  int errors = 0;
  bit finished = 0;

  // core side
  longint core_cycle = 0;
  bit [7:0] core_history = 8'hff;
  bit core_reset_acted = 0;
  bit core_quiet = 0;
  int stale_results = 0;
  longint last_progress_cycle = 0;
  bit previous_stalled = 0;
  bit [65:0] previous_output = '0;
  bit offer_reported = 0;
  result_t expected[$];
  frame_tx frames[int];
  int delivered[int];
  int previous_frame[int];
  bit aborted[int];
  longint frame_start_cycle[int];
  longint frame_end_cycle[int];
  int next_frame_id = 1;
  int last_frame = 0;
  longint beats_taken = 0;

  // records of a frame under the set that the core held before a ring and a core reset
  frame_data former[int];
  bit former_reported = 0;

  // input stall watch
  beat_t offered_beat;
  bit offered = 0;
  bit ready_watch = 0;
  bit bist_hold = 0;
  int stall_cycles = 0;
  int longest_stall = 0;
  int stall_total = 0;

  // input driver
  beat_t input_queue[$];
  bit input_flush = 0;
  int input_gap_percent = 0;

  // output sink
  int ready_percent = 100;
  bit ready_runs = 0;
  bit ready_stop = 0;
  int ready_run_left = 0;
  bit ready_run_value = 1;

  // throughput window
  int workload_frame = 0;
  bit window_open = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  int window_results = 0;

  // variety of the results seen
  int results_seen = 0;
  int results_empty = 0;
  int results_foreground = 0;
  int results_occluded = 0;
  int results_saturated = 0;
  int candidate_count[16];
  int decided_blocks = 0;

  // ring side
  longint ring_cycle = 0;
  bit [7:0] ring_history = 8'hff;
  bit ring_reset_acted = 0;
  ring_expect_t ring_expect[longint];
  bit [7:0] ring_response[longint];
  int ring_position = 0;
  bit [7:0] ring_bytes[3];
  longint ring_start = 0;
  int cut_packets = 0;
  ring_request_t ring_requests[$];
  int ring_submitted = 0;
  int ring_completed = 0;
  longint ring_first[int];
  bit [7:0] ring_results[int];
  frame_set_t ring_set;

  // ring register model
  bit [7:0] shadow[2:8];
  bit [7:0] layer_control;
  bit commit_refused = 0;
  int bist_requests = 0;

  // verdict

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("results: %0d checked, %0d without a chain, %0d foreground, %0d occluded, %0d at the cost ceiling",
             results_seen, results_empty, results_foreground, results_occluded, results_saturated);
    $display("surviving candidates 0 to 11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", candidate_count[0],
             candidate_count[1], candidate_count[2], candidate_count[3], candidate_count[4], candidate_count[5],
             candidate_count[6], candidate_count[7], candidate_count[8], candidate_count[9], candidate_count[10],
             candidate_count[11]);
    $display("input held with band room: longest %0d cycles, %0d cycles in all", longest_stall, stall_total);
    $display("run %s: %0d errors, %0d core cycles, %0d ring cycles, %0.1f ns", test_name, errors, core_cycle,
             ring_cycle, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string describe(bit [63:0] result);
    return $sformatf("vx %0d vy %0d px %0d py %0d conf %0d cost %0d cand %0d fg %0d chain %0d cov %0d unc %0d",
                     $signed(result[10:0]), $signed(result[19:11]), $signed(result[30:20]), $signed(result[39:31]),
                     result[47:40], result[55:48], result[59:56], result[60], result[61], result[62], result[63]);
  endfunction

  // ring register model

  function automatic void ring_registers_reset();
    shadow[2] = 8'd239;
    shadow[3] = 8'h08;
    shadow[4] = 8'h1c;
    shadow[5] = 8'h02;
    shadow[6] = 8'h20;
    shadow[7] = 8'h20;
    shadow[8] = 8'h40;
    layer_control = 8'h00;
    commit_refused = 0;
  endfunction

  function automatic bit [7:0] register_value(bit [7:0] address);
    case (address)
      REG_ID: return 8'h5a;
      REG_WIDTH, REG_MARGIN, REG_HEIGHT_LOW, REG_HEIGHT_HIGH, REG_PHASE, REG_COST_LIMIT, REG_CONF_LIMIT:
        return shadow[address];
      REG_LAYER_CONTROL: return layer_control;
      REG_BIST_FAIL_HIGH: return {commit_refused, 7'd0};
      REG_REVISION: return REVISION;
      default: return 8'h00;
    endcase
  endfunction

  function automatic void register_write(bit [7:0] address, bit [7:0] data);
    int width;
    int margin;
    int height;

    case (address)
      REG_WIDTH, REG_COST_LIMIT, REG_CONF_LIMIT: shadow[address] = data;
      REG_MARGIN: shadow[address] = data & 8'h3f;
      REG_HEIGHT_LOW: shadow[address] = data;
      REG_HEIGHT_HIGH: shadow[address] = data & 8'h03;
      REG_PHASE: shadow[address] = data & 8'h3f;
      REG_LAYER_CONTROL: layer_control = data & 8'h01;
      REG_CONTROL: begin
        if (data[0]) begin
          width = int'(shadow[2]) + 1;
          margin = int'(shadow[3][3:0]);
          height = int'({shadow[5][1:0], shadow[4]});
          commit_refused = width + 2 * margin > 256 || height == 0;
        end
        if (data[1]) begin
          bist_requests++;
          bist_hold = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // core monitor

  // results outstanding when the reset was sampled are never sent, and frames queued since then stay
  function automatic void discard_results();
    repeat (stale_results) begin
      aborted[expected[0].frame] = 1;
      void'(expected.pop_front());
    end
    stale_results = 0;
  endfunction

  function automatic void take_result();
    result_t item;

    if (expected.size() == 0) begin
      fail($sformatf("result with none expected: %h (%s) last %b first %b", out_tdata, describe(out_tdata),
                     out_tlast, out_tuser));
      return;
    end
    item = expected.pop_front();
    if (stale_results > 0)
      stale_results--;
    if (former.exists(item.frame) && !former_reported && out_tdata !== item.data
        && out_tdata === retimer_model::block_result(former[item.frame], item.row, item.column)) begin
      former_reported = 1;
      fail($sformatf("frame %0d row %0d column %0d: got %h (%s), the result of the set held before both resets",
                     item.frame, item.row, item.column, out_tdata, describe(out_tdata)));
    end
    if (out_tdata !== item.data || out_tlast !== item.last || out_tuser !== item.first)
      fail($sformatf("frame %0d row %0d column %0d: got %h last %b first %b (%s), expected %h last %b first %b (%s)",
                     item.frame, item.row, item.column, out_tdata, out_tlast, out_tuser, describe(out_tdata),
                     item.data, item.last, item.first, describe(item.data)));
    delivered[item.frame]++;
    frame_end_cycle[item.frame] = core_cycle;
    results_seen++;
    if (!item.data[61])
      results_empty++;
    else
      candidate_count[item.data[59:56]]++;
    if (item.data[60])
      results_foreground++;
    if (item.data[62] || item.data[63])
      results_occluded++;
    if (item.data[55:48] == 8'd255)
      results_saturated++;
    last_progress_cycle = core_cycle;

    if (item.frame == workload_frame && item.column == 0) begin
      if (item.row == 1) begin
        window_open = 1;
        window_start_cycle = core_cycle;
        window_start_ns = $realtime;
      end
      if (item.row == frames[item.frame].data.set.height - 1) begin
        window_open = 0;
        window_end_cycle = core_cycle;
        window_end_ns = $realtime;
      end
    end
    if (window_open)
      window_results++;
  endfunction

  // a result of row w-5 shows that the lanes have finished rows 0 to w-5, which is all that row w waits for.
  // The first beat of a frame waits for every row of the previous frame.
  function automatic bit band_room(beat_t beat);
    frame_tx tx;
    int earlier;

    if (beat.stray || !frames.exists(beat.frame))
      return 0;
    tx = frames[beat.frame];
    if (tx.malformed)
      return 0;
    if (beat.row == 0 && beat.field == 0 && beat.index == 0) begin
      earlier = previous_frame[beat.frame];
      if (earlier == 0 || aborted.exists(earlier) || frames[earlier].malformed)
        return 0;
      return delivered[earlier] == frames[earlier].results();
    end
    if (!frame_start_cycle.exists(beat.frame))
      return 0;
    if (beat.row < 5)
      return 1;
    return delivered[beat.frame] > (beat.row - 5) * tx.data.set.width;
  endfunction

  function automatic void core_monitor();
    bit quiet;

    // ready and valid fall from the second edge after the reset port falls and rise at the earliest after the
    // third edge after it rises, and test_mode takes the synchronizer out of both
    quiet = test_mode ? !core_history[1] : !core_history[2] || !core_history[3];
    if (quiet) begin
      core_reset_acted = 1;
      if (!core_quiet)
        discard_results();
      core_quiet = 1;
      ready_watch = 0;
      stall_cycles = 0;
      if (in_tready !== 1'b0)
        fail($sformatf("in_tready is %b while the core is in reset", in_tready));
      if (out_tvalid !== 1'b0)
        fail($sformatf("out_tvalid is %b while the core is in reset", out_tvalid));
      previous_stalled = 0;
      last_progress_cycle = core_cycle;
      return;
    end
    core_quiet = 0;
    if (!core_reset_acted)
      return;

    if ($isunknown(in_tready))
      fail("in_tready is unknown");
    if ($isunknown(out_tvalid))
      fail("out_tvalid is unknown");

    // a stalled result holds
    if (previous_stalled && core_history[4:0] == 5'h1f)
      if (out_tvalid !== 1'b1 || {out_tlast, out_tuser, out_tdata} !== previous_output)
        fail($sformatf("stalled result changed: valid %b, %h to %h", out_tvalid, previous_output,
                       {out_tlast, out_tuser, out_tdata}));
    previous_stalled = out_tvalid === 1'b1 && out_tready === 1'b0;
    previous_output = {out_tlast, out_tuser, out_tdata};

    // a beat with band room is not held back beyond the bank waits
    if (in_tvalid === 1'b1 && in_tready !== 1'b1 && offered && ready_watch && !bist_hold
        && band_room(offered_beat)) begin
      stall_cycles++;
      stall_total++;
      if (stall_cycles > longest_stall)
        longest_stall = stall_cycles;
      if (stall_cycles == READY_STALL_LIMIT + 1)
        fail($sformatf("frame %0d row %0d field %0d beat %0d offered with band room and not taken for %0d cycles",
                       offered_beat.frame, offered_beat.row, offered_beat.field, offered_beat.index, stall_cycles));
    end else begin
      stall_cycles = 0;
    end

    if (out_tvalid === 1'b1) begin
      if ($isunknown({out_tdata, out_tlast, out_tuser}))
        fail($sformatf("result with unknown bits: %h last %b first %b", out_tdata, out_tlast, out_tuser));
      if (out_tready === 1'b1) begin
        take_result();
      end else if (expected.size() == 0 && !offer_reported) begin
        offer_reported = 1;
        fail($sformatf("result offered with none expected: %h (%s)", out_tdata, describe(out_tdata)));
      end
    end

    if (errors >= 200)
      finish_run();
    if (expected.size() == 0)
      last_progress_cycle = core_cycle;
    if (core_cycle - last_progress_cycle > 150000) begin
      fail($sformatf("no result for 150000 cycles with %0d results outstanding", expected.size()));
      finish_run();
    end
  endfunction

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    core_history = {core_history[6:0], rst_n === 1'b1};
    if (core_history[1:0] == 2'b10)
      stale_results = expected.size();
    core_monitor();
  end

  // ring monitor, with a model of the node's packet framing

  function automatic void ring_complete();
    bit [7:0] byte0;
    bit [7:0] byte2;
    int last_kind;

    byte0 = ring_bytes[0];
    byte2 = ring_bytes[2];
    last_kind = RING_BYTE;
    if ((ring_bytes[0][7:6] == 2'd1 || ring_bytes[0][7:6] == 2'd2) && ring_bytes[0][5:0] == NODE) begin
      byte0 = {2'd3, ring_bytes[0][5:0]};
      if (ring_bytes[0][7:6] == 2'd1)
        register_write(ring_bytes[1], ring_bytes[2]);
      if (ring_bytes[1] == REG_STATUS || ring_bytes[1] == REG_LANES)
        last_kind = RING_CAPTURE;
      else
        byte2 = register_value(ring_bytes[1]);
    end
    ring_expect[ring_start + RING_LATENCY] = '{RING_BYTE, byte0, 0, ring_start};
    ring_expect[ring_start + RING_LATENCY + 1] = '{RING_BYTE, ring_bytes[1], 0, ring_start};
    ring_expect[ring_start + RING_LATENCY + 2] = '{last_kind, byte2, 1, ring_start};
  endfunction

  function automatic void ring_parse();
    if (test_mode ? !ring_history[0] : !ring_history[2]) begin
      ring_position = 0;
      ring_registers_reset();
      return;
    end
    if (ring_in_valid === 1'b1) begin
      if (ring_position == 0)
        ring_start = ring_cycle;
      ring_bytes[ring_position] = ring_in_data;
      ring_position++;
      if (ring_position == 3) begin
        ring_complete();
        ring_position = 0;
      end
    end else begin
      // a packet cut short is dropped, and its bytes may or may not have left already
      for (int i = 0; i < ring_position; i++)
        ring_expect[ring_start + RING_LATENCY + i] = '{RING_LOOSE, 8'h00, 0, ring_start};
      if (ring_position != 0)
        cut_packets++;
      ring_position = 0;
    end
  endfunction

  function automatic void ring_check();
    ring_expect_t item;
    bit quiet;

    item = '{RING_IDLE, 8'h00, 0, 0};
    if (ring_expect.exists(ring_cycle)) begin
      item = ring_expect[ring_cycle];
      ring_expect.delete(ring_cycle);
    end
    quiet = test_mode ? !ring_history[1] : !ring_history[2] || !ring_history[3];
    if (quiet) begin
      ring_reset_acted = 1;
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while the ring is in reset", ring_out_valid));
      return;
    end
    if (!ring_reset_acted)
      return;

    case (item.kind)
      RING_IDLE:
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring byte %h (valid %b) with none expected", ring_out_data, ring_out_valid));
      RING_BYTE:
        if (ring_out_valid !== 1'b1 || ring_out_data !== item.data)
          fail($sformatf("ring byte of packet at edge %0d: got %h (valid %b), expected %h", item.packet,
                         ring_out_data, ring_out_valid, item.data));
      RING_CAPTURE:
        if (ring_out_valid !== 1'b1 || $isunknown(ring_out_data))
          fail($sformatf("ring response of packet at edge %0d: got %h (valid %b)", item.packet, ring_out_data,
                         ring_out_valid));
      default:
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid is unknown");
    endcase
    if (item.response)
      ring_response[item.packet] = ring_out_data;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_history = {ring_history[6:0], ring_rst_n === 1'b1};
    ring_parse();
    ring_check();
  end

  // input stream driver

  function automatic void beat_taken(beat_t beat);
    int width;
    int earlier;

    beats_taken++;
    last_progress_cycle = core_cycle;
    ready_watch = 1;
    if (beat.stray || !frames.exists(beat.frame))
      return;
    if (beat.row == 0 && beat.field == 0 && beat.index == 0)
      bist_hold = 0;

    // the band holds eight rows, so row w waits for the results of row w-8 at least
    width = frames[beat.frame].data.set.width;
    if (beat.row >= 8 && delivered[beat.frame] < (beat.row - 8) * width)
      fail($sformatf("frame %0d row %0d taken with only %0d results of the frame sent", beat.frame, beat.row,
                     delivered[beat.frame]));

    if (beat.row == 0 && beat.field == 0 && beat.index == 0) begin
      frame_start_cycle[beat.frame] = core_cycle;
      earlier = previous_frame[beat.frame];
      if (earlier != 0 && !aborted.exists(earlier)) begin
        width = frames[earlier].data.set.width;
        if (delivered[earlier] < (frames[earlier].data.set.height - 4) * width)
          fail($sformatf("frame %0d started with only %0d results of frame %0d sent", beat.frame,
                         delivered[earlier], earlier));
      end
    end
  endfunction

  task automatic input_driver();
    int gap;
    beat_t beat;

    gap = 0;
    forever begin
      @(negedge clk);
      if (input_flush) begin
        input_queue.delete();
        input_flush = 0;
        gap = 0;
      end
      if (input_queue.size() == 0 || gap > 0) begin
        if (gap > 0)
          gap--;
        offered = 0;
        in_tvalid = 0;
        in_tdata = {stimulus::random_word(), stimulus::random_word(), stimulus::random_word(), stimulus::random_word()};
        in_tlast = stimulus::random_word() % 2;
        in_tuser = stimulus::random_word() % 8;
        continue;
      end
      beat = input_queue[0];
      offered_beat = beat;
      offered = 1;
      in_tdata = beat.data;
      in_tlast = beat.last;
      in_tuser = beat.user;
      in_tvalid = 1;
      @(posedge clk);
      if (in_tready === 1'b1 && !input_flush && input_queue.size() != 0) begin
        beat_taken(input_queue.pop_front());
        gap = stimulus::chance(input_gap_percent) ? stimulus::range(1, 3) : 0;
      end
    end
  endtask

  // output sink

  task automatic output_sink();
    forever begin
      @(negedge clk);
      if (ready_stop) begin
        out_tready = 0;
      end else if (ready_percent >= 100) begin
        out_tready = 1;
      end else if (ready_runs) begin
        if (ready_run_left == 0) begin
          ready_run_value = stimulus::chance(ready_percent);
          ready_run_left = stimulus::range(1, 24);
        end
        ready_run_left--;
        out_tready = ready_run_value;
      end else begin
        out_tready = stimulus::chance(ready_percent);
      end
    end
  endtask

  // clocks and watchdog

  task automatic core_clock();
    forever begin
      #(clk_low_ns);
      if (clk_enable)
        clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  endtask

  task automatic ring_clock();
    #(3.3);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
    finish_run();
  endtask

  // one process drives the ring, so that the code of each operation is compiled once

  task automatic ring_send(ring_request_t request, output longint first);
    if (request.start_edge != 0 && request.start_edge != ring_cycle + 1)
      fail($sformatf("bench: ring request for edge %0d missed", request.start_edge));
    first = ring_cycle + 1;
    for (int i = 0; i < request.count; i++) begin
      if (i != 0)
        @(negedge ring_clk);
      ring_in_valid = request.valids[i];
      ring_in_data = request.valids[i] ? request.bytes[i] : 8'(stimulus::random_word());
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 8'(stimulus::random_word());
  endtask

  task automatic ring_wait(longint packet, output bit [7:0] response);
    int waited;

    waited = 0;
    while (!ring_response.exists(packet) && waited < 12) begin
      @(posedge ring_clk);
      #(0.1);
      waited++;
    end
    if (ring_response.exists(packet)) begin
      response = ring_response[packet];
      ring_response.delete(packet);
    end else begin
      response = 8'h00;
      fail($sformatf("no ring response to the packet at edge %0d", packet));
    end
  endtask

  task automatic ring_transaction(bit [7:0] header, bit [7:0] address, bit [7:0] data, output bit [7:0] response);
    ring_request_t request;
    longint first;

    @(negedge ring_clk);
    request.count = 3;
    request.bytes[0] = header;
    request.bytes[1] = address;
    request.bytes[2] = data;
    request.valids[0] = 1;
    request.valids[1] = 1;
    request.valids[2] = 1;
    request.start_edge = 0;
    ring_send(request, first);
    ring_wait(first, response);
  endtask

  task automatic ring_operation(ring_request_t request, output bit [7:0] result, output longint first);
    bit [7:0] value;
    bit [7:0] registers[8];
    int clear;
    int polls;

    result = 8'h00;
    first = 0;
    case (request.operation)
      RING_BYTES: begin
        ring_send(request, first);
      end
      RING_ACCESS: begin
        ring_transaction(request.bytes[0], request.bytes[1], request.bytes[2], result);
      end
      RING_EXPECT: begin
        ring_transaction({2'd2, NODE}, request.bytes[1], 8'(stimulus::random_word()), result);
        if (result !== request.bytes[2])
          fail($sformatf("register %h reads %h, expected %h", request.bytes[1], result, request.bytes[2]));
      end
      RING_WRITE_SET, RING_CONFIGURE: begin
        registers[0] = 8'(request.set.width - 1);
        registers[1] = {2'b00, request.set.right_edge, request.set.left_edge, 4'(request.set.margin)};
        registers[2] = request.set.height[7:0];
        registers[3] = {6'd0, request.set.height[9:8]};
        registers[4] = 8'(request.set.phase);
        registers[5] = 8'(request.set.cost_limit);
        registers[6] = 8'(request.set.conf_limit);
        registers[7] = 8'h01;
        if (layer_control[0] != request.set.ignore_past_flags)
          fail("bench: LAYER_CONTROL does not hold the set's ignore_past_flags");
        for (int i = 0; i < (request.operation == RING_CONFIGURE ? 8 : 7); i++)
          ring_transaction({2'd1, NODE}, i == 7 ? REG_CONTROL : 8'(REG_WIDTH + i), registers[i], value);
        if (request.operation == RING_CONFIGURE && commit_refused)
          fail("bench: the set was refused");
      end
      default: ;
    endcase

    // a set has arrived once two status reads in a row show none in transit
    if (request.operation == RING_CONFIGURE || request.operation == RING_TRANSIT) begin
      clear = 0;
      polls = 0;
      while (clear < 2 && polls <= 300) begin
        ring_transaction({2'd2, NODE}, REG_STATUS, 8'(stimulus::random_word()), value);
        clear = value[STATUS_TRANSIT] ? 0 : clear + 1;
        polls++;
      end
      if (clear < 2)
        fail("register set still in transit after 300 status reads");
    end

    // status flags appear within a few ring cycles of their cause
    if (request.operation == RING_FLAGS) begin
      polls = 0;
      ring_transaction({2'd2, NODE}, REG_STATUS, 8'(stimulus::random_word()), value);
      while ((value & STATUS_FLAGS) != request.bytes[2] && polls < 40) begin
        ring_transaction({2'd2, NODE}, REG_STATUS, 8'(stimulus::random_word()), value);
        polls++;
      end
      if ((value & STATUS_FLAGS) != request.bytes[2])
        fail($sformatf("status flags %h, expected %h", value & STATUS_FLAGS, request.bytes[2]));
      result = value;
    end
  endtask

  task automatic ring_server();
    ring_request_t request;
    bit [7:0] result;
    longint first;

    forever begin
      @(negedge ring_clk);
      if (ring_requests.size() == 0)
        continue;
      if (ring_requests[0].start_edge > ring_cycle + 1)
        continue;
      request = ring_requests.pop_front();
      ring_operation(request, result, first);
      ring_results[ring_completed + 1] = result;
      ring_first[ring_completed + 1] = first;
      ring_completed++;
    end
  endtask

  // requests from the runs

  function automatic int ring_post(int operation, bit [7:0] byte0, bit [7:0] byte1, bit [7:0] byte2);
    ring_request_t request;
    request.operation = operation;
    request.count = 3;
    request.bytes[0] = byte0;
    request.bytes[1] = byte1;
    request.bytes[2] = byte2;
    request.start_edge = 0;
    request.set = ring_set;
    ring_requests.push_back(request);
    ring_submitted++;
    return ring_submitted;
  endfunction

  // bytes on consecutive ring cycles, the first sampled on start_edge (0 for the next one)
  function automatic int ring_submit(bit [7:0] bytes[$], bit valids[$], longint start_edge);
    ring_request_t request;
    request.operation = RING_BYTES;
    request.count = bytes.size();
    for (int i = 0; i < 12; i++) begin
      request.bytes[i] = i < bytes.size() ? bytes[i] : 8'h00;
      request.valids[i] = i < valids.size() ? valids[i] : 1'b0;
    end
    request.start_edge = start_edge;
    ring_requests.push_back(request);
    ring_submitted++;
    return ring_submitted;
  endfunction

  task automatic ring_finish(int id, output bit [7:0] result);
    while (ring_completed < id)
      @(posedge ring_clk);
    result = ring_results[id];
  endtask

  task automatic ring_request(int operation, bit [7:0] byte0, bit [7:0] byte1, bit [7:0] byte2,
                              output bit [7:0] result);
    ring_finish(ring_post(operation, byte0, byte1, byte2), result);
  endtask

  task automatic ring_drive(bit [7:0] bytes[$], bit valids[$], longint start_edge, output longint first_edge);
    int id;
    bit [7:0] result;

    id = ring_submit(bytes, valids, start_edge);
    ring_finish(id, result);
    first_edge = ring_first[id];
  endtask

  task automatic ring_access(bit [1:0] command, bit [5:0] node, bit [7:0] address, bit [7:0] data,
                             output bit [7:0] response);
    ring_request(RING_ACCESS, {command, node}, address, data, response);
  endtask

  task automatic ring_write(bit [7:0] address, bit [7:0] data);
    bit [7:0] response;
    ring_request(RING_ACCESS, {2'd1, NODE}, address, data, response);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [7:0] data);
    ring_request(RING_ACCESS, {2'd2, NODE}, address, 8'(stimulus::random_word()), data);
  endtask

  task automatic read_status(output bit [7:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic expect_register(bit [7:0] address, bit [7:0] value);
    bit [7:0] result;
    ring_request(RING_EXPECT, 8'h00, address, value, result);
  endtask

  task automatic wait_transit();
    bit [7:0] result;
    ring_request(RING_TRANSIT, 8'h00, 8'h00, 8'h00, result);
  endtask

  task automatic expect_flags(bit [7:0] flags);
    bit [7:0] result;
    ring_request(RING_FLAGS, 8'h00, 8'h00, flags, result);
  endtask

  task automatic write_set(frame_set_t set);
    bit [7:0] result;
    ring_set = set;
    ring_request(RING_WRITE_SET, 8'h00, 8'h00, 8'h00, result);
  endtask

  task automatic configure(frame_set_t set);
    bit [7:0] result;
    ring_set = set;
    ring_request(RING_CONFIGURE, 8'h00, 8'h00, 8'h00, result);
  endtask

  // frames

  function automatic frame_set_t make_set(int width, int margin, bit left_edge, bit right_edge, int height,
                                          int phase, int cost_limit, int conf_limit);
    frame_set_t set;
    set.width = width;
    set.margin = margin;
    set.left_edge = left_edge;
    set.right_edge = right_edge;
    set.height = height;
    set.phase = phase;
    set.cost_limit = cost_limit;
    set.conf_limit = conf_limit;
    set.ignore_past_flags = 0;
    return set;
  endfunction

  function automatic frame_tx new_frame(frame_set_t set, int style, int valid_percent, int flag_percent);
    frame_tx tx;
    tx = new(next_frame_id, stimulus::make_fields(set, style, valid_percent, flag_percent));
    next_frame_id++;
    return tx;
  endfunction

  // Past-field records are valid only in the even bank of the field, so that a past lookup sent to the other
  // bank turns an invalid chain into a valid one and changes the block's result.
  function automatic frame_tx new_banked_frame(frame_set_t set);
    frame_data data;
    frame_tx tx;

    data = stimulus::make_fields(set, STYLE_UNIFORM, 100, 6);
    for (int row = 0; row < set.height; row++)
      for (int column = 0; column < data.stored; column++) begin
        bit [31:0] record;
        record = data.get(0, row, column);
        record[28] = column[2] == 0;
        data.put(0, row, column, record);
      end
    tx = new(next_frame_id, data);
    next_frame_id++;
    return tx;
  endfunction

  // blocks of rows first_row to last_row whose foreground the past field's flags decide
  function automatic int decisive_blocks(frame_tx tx, int first_row, int last_row);
    bit kept;
    int kept_phase;
    bit [63:0] vetoed;
    bit [63:0] ignored;
    int count;

    // ignore_past_flags acts only from phase 32, so the count is taken with phase bit 5 set and holds for
    // frames of any phase. Apart from that rule the phase moves no foreground decision.
    kept = tx.data.set.ignore_past_flags;
    kept_phase = tx.data.set.phase;
    tx.data.set.phase = kept_phase | 32;
    count = 0;
    for (int row = first_row; row <= last_row; row++)
      for (int column = 0; column < tx.data.set.width; column++) begin
        tx.data.set.ignore_past_flags = 0;
        vetoed = retimer_model::block_result(tx.data, row, column);
        tx.data.set.ignore_past_flags = 1;
        ignored = retimer_model::block_result(tx.data, row, column);
        if (vetoed[60] != ignored[60])
          count++;
      end
    tx.data.set.ignore_past_flags = kept;
    tx.data.set.phase = kept_phase;
    return count;
  endfunction

  // blocks whose chain is valid and within both limits, but not foreground
  function automatic int vetoed_blocks(frame_tx tx);
    bit [63:0] result;
    int count;

    count = 0;
    for (int row = 0; row < tx.data.set.height; row++)
      for (int column = 0; column < tx.data.set.width; column++) begin
        result = retimer_model::block_result(tx.data, row, column);
        if (result[61] && !result[60] && result[55:48] <= tx.data.set.cost_limit
            && result[47:40] >= tx.data.set.conf_limit)
          count++;
      end
    return count;
  endfunction

  // Occlusion flags in one field alone. A tenth of the blocks or more must have their foreground decided by
  // those flags, or the frame could not tell a wrong veto from a right one.
  function automatic frame_tx new_layer_frame(frame_set_t set, int field = 0);
    frame_tx tx;
    int count;

    tx = new(next_frame_id, stimulus::make_flagged_fields(set, field, 95, 50));
    next_frame_id++;
    count = field == 0 ? decisive_blocks(tx, 0, set.height - 1) : vetoed_blocks(tx);
    if (10 * count < set.width * set.height)
      fail($sformatf("bench: frame %0d has only %0d blocks whose foreground the flags of field %0d decide", tx.id,
                     count, field));
    if (field == 0)
      decided_blocks += count;
    return tx;
  endfunction

  function automatic void start_frame(frame_tx tx);
    frames[tx.id] = tx;
    delivered[tx.id] = 0;
    previous_frame[tx.id] = last_frame;
    last_frame = tx.id;
    tx.expect_results(expected);
  endfunction

  // results of rows first_row to last_row alone, for a frame that a core reset cuts
  function automatic void expect_rows(frame_tx tx, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++)
      for (int column = 0; column < tx.data.set.width; column++) begin
        result_t item;
        item.data = retimer_model::block_result(tx.data, row, column);
        item.last = column == tx.data.set.width - 1;
        item.first = row == 0 && column == 0;
        item.frame = tx.id;
        item.row = row;
        item.column = column;
        expected.push_back(item);
      end
  endfunction

  // The first rows of a frame of set.height rows. Only these are made and sent. The model's window takes the
  // full height, and output rows up to rows - 4 read no row beyond them.
  function automatic frame_tx new_first_rows(frame_set_t set, int rows);
    frame_set_t part;
    frame_tx tx;

    part = set;
    part.height = rows;
    tx = new(next_frame_id, stimulus::make_flagged_fields(part, 0, 95, 50));
    next_frame_id++;
    tx.data.set.height = set.height;
    frames[tx.id] = tx;
    delivered[tx.id] = 0;
    previous_frame[tx.id] = last_frame;
    last_frame = tx.id;
    return tx;
  endfunction

  // the same records under another set of the same stored width
  function automatic frame_data under_set(frame_data data, frame_set_t set, int rows);
    frame_set_t part;
    frame_data copy;

    part = set;
    part.height = rows;
    copy = new(part);
    copy.past = data.past;
    copy.current = data.current;
    copy.next = data.next;
    copy.set = set;
    return copy;
  endfunction

  function automatic void queue_beats(frame_tx tx, int first, int last);
    for (int i = first; i < last; i++)
      input_queue.push_back(tx.beats[i]);
  endfunction

  function automatic void send_frame(frame_tx tx);
    start_frame(tx);
    queue_beats(tx, 0, tx.beats.size());
  endfunction

  function automatic void send_strays(int count, bit start);
    for (int i = 0; i < count; i++)
      input_queue.push_back(stimulus::stray_beat(0, start, stimulus::range(0, 3)));
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_input_idle();
    longint start;
    start = core_cycle;
    while (input_queue.size() != 0) begin
      @(posedge clk);
      if (core_cycle - start > 400000) begin
        fail($sformatf("input stalled with %0d beats left", input_queue.size()));
        finish_run();
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_results();
    longint start;
    start = core_cycle;
    while (expected.size() != 0) begin
      @(posedge clk);
      if (core_cycle - start > 400000) begin
        fail($sformatf("%0d results outstanding", expected.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_delivered(frame_tx tx, int count);
    longint start;
    start = core_cycle;
    while (delivered[tx.id] < count) begin
      @(posedge clk);
      if (core_cycle - start > 400000) begin
        fail($sformatf("frame %0d: %0d of %0d results", tx.id, delivered[tx.id], count));
        finish_run();
      end
    end
  endtask

  task automatic wait_started(frame_tx tx);
    longint start;
    start = core_cycle;
    while (!frame_start_cycle.exists(tx.id)) begin
      @(posedge clk);
      if (core_cycle - start > 400000) begin
        fail($sformatf("frame %0d never started", tx.id));
        finish_run();
      end
    end
  endtask

  // resets

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    #(60.0);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (4)
      @(posedge ring_clk);
  endtask

  task automatic core_reset_assert();
    input_flush = 1;
    @(negedge clk);
    rst_n = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles)
      @(negedge clk);
    rst_n = 1;
  endtask

  // in_tready stays low until the register set has crossed again
  task automatic expect_ready_low(int cycles);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      if (in_tready !== 1'b0)
        fail($sformatf("in_tready is %b on edge %0d after the core reset", in_tready, edge_count));
    end
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 0;
  endtask

  // runs

  task automatic run_workload();
    frame_set_t set;
    frame_tx tx;

    bit [7:0] lane_count;
    real ratio;

    set = make_set(200, 8, 0, 0, 22, 21, 32, 64);
    configure(set);
    ring_read(REG_LANES, lane_count);
    if (lane_count < 3 || lane_count > 5)
      fail($sformatf("LANES reads %0d, outside 3 to 5", lane_count));
    lanes = lane_count;
    tx = new_frame(set, STYLE_UNIFORM, 100, 6);
    workload_frame = tx.id;
    input_gap_percent = 0;
    ready_percent = 100;
    send_frame(tx);
    wait_results();

    if (window_end_cycle == 0)
      fail("throughput window never closed");
    if (window_results != (set.height - 2) * set.width)
      fail($sformatf("%0d handshakes in the window, expected %0d", window_results, (set.height - 2) * set.width));
    ratio = real'(window_end_cycle - window_start_cycle) * lanes / (36.0 * (set.height - 2) * set.width);
    $display("block interval ratio %0.4f (%0d cycles, %0d blocks, %0d lanes)", ratio,
             window_end_cycle - window_start_cycle, (set.height - 2) * set.width, lanes);
    if (ratio > WORKLOAD_RATIO_LIMIT)
      fail($sformatf("block interval ratio %0.4f above %0.2f", ratio, WORKLOAD_RATIO_LIMIT));
    $display("FIGURE cycles %0d", window_end_cycle - window_start_cycle);
    $display("FIGURE blocks %0d", (set.height - 2) * set.width);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE steady_start_ns %0.3f", window_start_ns);
    $display("FIGURE steady_end_ns %0.3f", window_end_ns);
  endtask

  task automatic run_core_reset();
    frame_set_t set;
    frame_tx first;
    frame_tx second;
    frame_tx third;
    frame_tx fourth;
    bit [7:0] status;

    set = make_set(24, 4, 1, 0, 10, 45, 40, 80);
    configure(set);

    // a sticky flag that the reset must clear
    send_strays(1, 0);
    wait_input_idle();
    expect_flags(8'h80);

    // reset while the lanes and the output are busy
    ready_percent = 70;
    input_gap_percent = 10;
    first = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(first);
    wait_delivered(first, 3 * set.width + 5);
    core_reset_assert();
    repeat (10)
      @(posedge ring_clk);
    read_status(status);
    if (!status[STATUS_CORE_RESET])
      fail($sformatf("status %h does not show the core in reset", status));

    // a beat offered from the first cycle after the reset
    second = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(second);
    core_reset_release();
    expect_ready_low(4);
    wait_results();
    read_status(status);
    if (status[STATUS_CORE_RESET] || (status & STATUS_FLAGS) != 0)
      fail($sformatf("status %h after the core reset, expected no flags", status));

    // reset with the output stalled and the trajectory buffer full
    third = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(third);
    wait_delivered(third, set.width);
    ready_stop = 1;
    wait_cycles(3000);
    core_reset(40);
    ready_stop = 0;
    wait_cycles(200);
    fourth = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(fourth);
    wait_results();
  endtask

  task automatic run_ring_reset();
    frame_set_t set;
    frame_set_t other;
    frame_set_t cut;
    frame_tx first;
    frame_tx second;
    frame_tx third;
    longint packet;
    int id;
    bit [7:0] response;

    set = make_set(20, 3, 0, 1, 9, 33, 24, 100);
    configure(set);
    send_strays(1, 0);
    wait_input_idle();
    expect_flags(8'h80);

    ready_percent = 80;
    input_gap_percent = 5;
    first = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(first);
    wait_delivered(first, 2 * set.width);

    // the ring reset falls with packets for another node passing through, which leave until its second edge
    @(negedge ring_clk);
    id = ring_submit('{{2'd1, 6'd9}, 8'h02, 8'h11, {2'd2, 6'd9}, 8'h03, 8'h22, {2'd3, 6'd9}, 8'h04, 8'h33,
                       {2'd1, 6'd9}, 8'h05, 8'h44},
                     '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1}, ring_cycle + 2);
    repeat (6)
      @(negedge ring_clk);
    ring_rst_n = 0;
    ring_finish(id, response);

    // a packet whose first byte falls on the second edge after the release is dropped
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1;
    ring_drive('{{2'd1, NODE}, REG_PHASE, 8'h11}, '{1'b1, 1'b1, 1'b1}, ring_cycle + 2, packet);
    repeat (4)
      @(posedge ring_clk);
    expect_register(REG_ID, 8'h5a);
    expect_register(REG_CONTROL, 8'h00);
    expect_register(REG_WIDTH, 8'd239);
    expect_register(REG_MARGIN, 8'h08);
    expect_register(REG_HEIGHT_LOW, 8'h1c);
    expect_register(REG_HEIGHT_HIGH, 8'h02);
    expect_register(REG_PHASE, 8'h20);
    expect_register(REG_COST_LIMIT, 8'h20);
    expect_register(REG_CONF_LIMIT, 8'h40);
    expect_register(REG_BIST_FAIL_LOW, 8'h00);
    expect_register(REG_BIST_FAIL_HIGH, 8'h00);
    expect_register(REG_LAYER_CONTROL, 8'h00);
    expect_register(REG_REVISION, REVISION);

    // status is sent again, so the sticky flag shows once more
    expect_flags(8'h80);

    // a packet whose first byte falls on the third edge is taken
    ring_reset_assert();
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1;
    ring_drive('{{2'd1, NODE}, REG_PHASE, 8'h15}, '{1'b1, 1'b1, 1'b1}, ring_cycle + 3, packet);
    ring_wait(packet, response);
    expect_register(REG_PHASE, 8'h15);

    // the core kept its set through the ring resets
    wait_results();
    second = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(second);
    wait_results();

    // a commit that a ring reset cuts off while the core clock is held. The toggle has returned to zero, where the
    // core last saw it, so the core keeps its set and never takes the reset values as a new one.
    cut = make_set(12, 1, 0, 0, 5, 9, 30, 70);
    write_set(cut);
    @(negedge clk);
    clk_enable = 0;
    ring_write(REG_CONTROL, 8'h01);
    read_status(response);
    if (!response[STATUS_TRANSIT])
      fail($sformatf("status %h: no set in transit while the core clock is held", response));
    ring_reset_assert();
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (6)
      @(posedge ring_clk);
    clk_enable = 1;
    wait_transit();
    expect_register(REG_WIDTH, 8'd239);
    second = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(second);
    wait_results();

    other = make_set(28, 2, 1, 1, 7, 61, 20, 40);
    configure(other);
    third = new_frame(other, STYLE_MIXED, 90, 5);
    send_frame(third);
    wait_results();

    // test_mode bypasses both reset synchronizers, so the first edge after a release already takes a byte
    @(negedge ring_clk);
    test_mode = 1;
    repeat (2)
      @(negedge ring_clk);
    ring_reset_assert();
    repeat (3)
      @(negedge ring_clk);
    id = ring_submit('{{2'd1, NODE}, REG_COST_LIMIT, 8'h2b}, '{1'b1, 1'b1, 1'b1}, ring_cycle + 2);
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_finish(id, response);
    ring_wait(ring_first[id], response);
    expect_register(REG_COST_LIMIT, 8'h2b);
    expect_register(REG_WIDTH, 8'd239);
    core_reset(6);
    configure(other);
    third = new_frame(other, STYLE_MIXED, 90, 5);
    send_frame(third);
    wait_results();
    repeat (2)
      @(negedge ring_clk);
    test_mode = 0;
  endtask

  task automatic run_short_reset();
    frame_set_t set;
    frame_tx tx;
    longint ring_before;

    set = make_set(28, 2, 0, 0, 8, 60, 30, 90);
    configure(set);
    ready_percent = 85;
    input_gap_percent = 5;

    // eight core cycles between two ring edges, mid-frame
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_delivered(tx, 2 * set.width + 3);
    @(posedge ring_clk);
    #(0.1);
    ring_before = ring_cycle;
    core_reset(8);
    if (ring_cycle != ring_before)
      fail("bench: the short reset pulse spans a ring edge");
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();

    // one cycle, while idle
    @(posedge ring_clk);
    #(0.1);
    ring_before = ring_cycle;
    core_reset(1);
    if (ring_cycle != ring_before)
      fail("bench: the short reset pulse spans a ring edge");
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();

    // three cycles, with the output stalled
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_delivered(tx, set.width);
    ready_stop = 1;
    wait_cycles(1500);
    @(posedge ring_clk);
    #(0.1);
    ring_before = ring_cycle;
    core_reset(3);
    if (ring_cycle != ring_before)
      fail("bench: the short reset pulse spans a ring edge");
    ready_stop = 0;
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();
  endtask

  task automatic run_config_change();
    frame_set_t tall;
    frame_set_t reduced;
    frame_tx first;
    frame_tx second;
    frame_tx third;
    bit [7:0] status;

    tall = make_set(6, 1, 1, 1, 270, 10, 20, 120);
    configure(tall);
    ready_percent = 90;
    input_gap_percent = 5;
    first = new_frame(tall, STYLE_MIXED, 92, 4);
    start_frame(first);
    queue_beats(first, 0, first.row_start(100));
    wait_input_idle();
    wait_delivered(first, 90 * tall.width);

    // every byte of the set changes mid-frame, the height low byte first
    reduced = make_set(24, 5, 0, 1, 9, 50, 28, 70);
    ring_write(REG_WIDTH, 8'(reduced.width - 1));
    ring_write(REG_PHASE, 8'(reduced.phase));
    ring_write(REG_HEIGHT_LOW, reduced.height[7:0]);
    read_status(status);
    if (status[STATUS_TRANSIT])
      fail($sformatf("status %h: a set is in transit without a commit", status));
    ring_write(REG_HEIGHT_HIGH, {6'd0, reduced.height[9:8]});
    ring_write(REG_MARGIN, {2'b00, reduced.right_edge, reduced.left_edge, 4'(reduced.margin)});
    ring_write(REG_COST_LIMIT, 8'(reduced.cost_limit));
    ring_write(REG_CONF_LIMIT, 8'(reduced.conf_limit));
    ring_write(REG_CONTROL, 8'h01);
    wait_transit();

    queue_beats(first, first.row_start(100), first.beats.size());
    second = new_frame(reduced, STYLE_MIXED, 92, 4);
    send_frame(second);
    third = new_frame(reduced, STYLE_MIXED, 92, 4);
    send_frame(third);
    wait_results();
  endtask

  task automatic run_vertical();
    frame_set_t set;
    frame_tx tx;

    ready_percent = 90;
    input_gap_percent = 5;

    // two frames back to back
    set = make_set(20, 2, 1, 0, 11, 63, 36, 60);
    configure(set);
    tx = new_frame(set, STYLE_VERTICAL, 95, 3);
    send_frame(tx);
    tx = new_frame(set, STYLE_VERTICAL, 95, 3);
    send_frame(tx);
    wait_started(tx);

    set = make_set(17, 0, 0, 0, 13, 0, 20, 128);
    configure(set);
    tx = new_frame(set, STYLE_VERTICAL, 95, 3);
    send_frame(tx);
    tx = new_frame(set, STYLE_MIXED, 95, 3);
    send_frame(tx);
    wait_started(tx);

    set = make_set(16, 3, 1, 1, 3, 32, 25, 50);
    configure(set);
    tx = new_frame(set, STYLE_VERTICAL, 95, 3);
    send_frame(tx);
    wait_started(tx);

    set = make_set(16, 1, 0, 1, 1, 7, 25, 50);
    configure(set);
    tx = new_frame(set, STYLE_VERTICAL, 95, 3);
    send_frame(tx);
    wait_started(tx);

    // chains past the cost ceiling, and blocks without any valid chain
    set = make_set(18, 2, 0, 0, 9, 41, 255, 0);
    configure(set);
    tx = new_frame(set, STYLE_EXTREME, 100, 0);
    send_frame(tx);
    tx = new_frame(set, STYLE_MIXED, 35, 10);
    send_frame(tx);
    wait_started(tx);

    // past records valid in one bank only, at full load so that past lookups wait in the last slots
    input_gap_percent = 0;
    ready_percent = 100;
    set = make_set(24, 8, 0, 0, 40, 21, 32, 64);
    configure(set);
    for (int i = 0; i < 6; i++) begin
      tx = new_banked_frame(set);
      send_frame(tx);
    end
    wait_results();
  endtask

  task automatic run_stripe();
    frame_set_t set;
    frame_tx tx;

    ready_percent = 90;
    input_gap_percent = 5;
    for (int edges = 0; edges < 4; edges++) begin
      set = make_set(24, 8, edges[0], edges[1], 6, stimulus::range(0, 63), 30, 80);
      configure(set);
      tx = new_frame(set, STYLE_HORIZONTAL, 95, 3);
      send_frame(tx);
      wait_started(tx);
    end

    // the full stored width of 256 columns
    set = make_set(226, 15, 1, 1, 3, 40, 30, 80);
    configure(set);
    tx = new_frame(set, STYLE_HORIZONTAL, 95, 3);
    send_frame(tx);
    wait_started(tx);

    set = make_set(30, 0, 0, 0, 4, 19, 30, 80);
    configure(set);
    tx = new_frame(set, STYLE_HORIZONTAL, 95, 3);
    send_frame(tx);
    wait_started(tx);

    set = make_set(21, 15, 0, 0, 5, 52, 30, 80);
    configure(set);
    tx = new_frame(set, STYLE_HORIZONTAL, 95, 3);
    send_frame(tx);
    wait_results();
  endtask

  task automatic run_bist();
    frame_set_t set;
    frame_tx first;
    frame_tx second;
    frame_tx third;
    bit [7:0] status;
    int polls;
    int idle_reads;

    set = make_set(24, 3, 0, 0, 10, 17, 30, 90);
    configure(set);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
      fail($sformatf("status %h before any BIST request", status));
    ready_percent = 90;
    input_gap_percent = 5;
    first = new_frame(set, STYLE_MIXED, 90, 5);
    start_frame(first);
    queue_beats(first, 0, first.row_start(5));
    wait_input_idle();

    // the request waits for the frame in progress
    ring_write(REG_CONTROL, 8'h02);
    repeat (20)
      @(posedge ring_clk);
    read_status(status);
    if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
      fail($sformatf("status %h after the BIST request in a frame, expected pending", status));
    queue_beats(first, first.row_start(5), first.beats.size());
    second = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(second);

    // the last results of the frame wait at the output far longer than a whole test takes
    wait_delivered(first, first.results() - 2);
    ready_stop = 1;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
        fail($sformatf("status %h with results of the frame still waiting at the output", status));
    end
    ready_stop = 0;

    // busy and done cross by separate synchronizers, so one read may show neither
    polls = 0;
    idle_reads = 0;
    read_status(status);
    while (!status[STATUS_BIST_DONE]) begin
      idle_reads = status[STATUS_BIST_BUSY] ? 0 : idle_reads + 1;
      if (idle_reads > 1)
        fail($sformatf("status %h: BIST neither pending nor done", status));
      if (polls > 4000) begin
        fail("BIST not done after 4000 status reads");
        finish_run();
      end
      polls++;
      read_status(status);
    end
    if (delivered[first.id] != first.results())
      fail($sformatf("BIST done with %0d of %0d results of the frame sent", delivered[first.id],
                     first.results()));
    repeat (4)
      @(posedge ring_clk);
    read_status(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAILED] || status[STATUS_BIST_BUSY])
      fail($sformatf("status %h after the BIST, expected done, passed and idle", status));
    expect_register(REG_BIST_FAIL_LOW, 8'h00);
    expect_register(REG_BIST_FAIL_HIGH, 8'h00);

    // the next frame waits for the whole test
    wait_results();
    if (frame_start_cycle[second.id] - frame_end_cycle[first.id] < BIST_MIN_CYCLES)
      fail($sformatf("frame %0d started %0d cycles after the last result before the BIST", second.id,
                     frame_start_cycle[second.id] - frame_end_cycle[first.id]));
    $display("BIST and restart took %0d cycles", frame_start_cycle[second.id] - frame_end_cycle[first.id]);
    third = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(third);
    wait_results();
  endtask

  task automatic run_backpressure();
    frame_set_t set;
    frame_tx first;
    frame_tx second;
    longint stall_start;
    longint beats_before;

    set = make_set(32, 4, 0, 0, 12, 40, 30, 80);
    configure(set);
    input_gap_percent = 0;
    ready_percent = 50;
    first = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(first);

    // a stall longer than two block rows of lane work
    wait_delivered(first, 2 * set.width + 5);
    ready_stop = 1;
    wait_cycles(3000);
    beats_before = beats_taken;
    wait_cycles(1500);
    if (beats_taken != beats_before || input_queue.size() == 0)
      fail($sformatf("ingest took %0d beats late in a long output stall, %0d left", beats_taken - beats_before,
                     input_queue.size()));
    ready_stop = 0;

    ready_runs = 1;
    ready_percent = 30;
    second = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(second);
    wait_delivered(second, second.results() - 3);
    ready_stop = 1;
    wait_cycles(2500);
    ready_stop = 0;
    ready_runs = 0;
    ready_percent = 75;
    first = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(first);
    wait_results();
  endtask

  task automatic run_malformed();
    frame_set_t set;
    frame_tx tx;
    bit [7:0] status;
    int last_field_beat;

    set = make_set(16, 2, 0, 0, 6, 22, 30, 80);
    configure(set);
    ready_percent = 85;
    input_gap_percent = 5;
    expect_flags(8'h00);

    // beats while waiting for a start of frame
    send_strays(3, 0);
    wait_input_idle();
    expect_flags(8'h80);
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();
    core_reset(30);
    wait_transit();
    expect_flags(8'h00);

    // start of frame inside a frame
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    tx.insert_stray(tx.row_start(2), 1, 0);
    tx.insert_stray(tx.find_beat(3, 1, 2), 1, 1);
    send_frame(tx);
    wait_results();
    expect_flags(8'h80);
    core_reset(30);
    wait_transit();
    expect_flags(8'h00);

    // field numbers other than the one expected next
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    tx.insert_stray(tx.find_beat(1, 1, 2), 0, 2);
    tx.insert_stray(tx.find_beat(2, 1, 0), 0, 2);
    tx.insert_stray(tx.find_beat(4, 0, 1), 0, 3);
    tx.insert_stray(tx.find_beat(5, 0, 0), 0, 1);
    send_frame(tx);
    wait_results();
    expect_flags(8'h80);
    core_reset(30);
    wait_transit();
    expect_flags(8'h00);

    // short rows, one of them the last field row of the frame
    tx = new_frame(set, STYLE_MIXED, 95, 5);
    tx.shorten_row(2, 1, 1);
    tx.shorten_row(4, 2, 0);
    tx.shorten_row(set.height - 1, 2, 2);
    send_frame(tx);
    wait_results();
    expect_flags(8'h20);
    core_reset(30);
    wait_transit();
    expect_flags(8'h00);

    // missing in_tlast, one of them on the last field row of the frame
    tx = new_frame(set, STYLE_MIXED, 95, 5);
    tx.drop_last(1, 0);
    tx.drop_last(set.height - 1, 2);
    send_frame(tx);
    wait_results();
    expect_flags(8'h40);

    // beats after the end of a frame, then a good frame
    send_strays(2, 0);
    tx = new_frame(set, STYLE_MIXED, 95, 5);
    send_frame(tx);
    wait_results();
    expect_flags(8'hc0);
    read_status(status);
    if (status[STATUS_CORE_RESET] || status[STATUS_BIST_BUSY])
      fail($sformatf("status %h at the end", status));
  endtask

  task automatic run_commit();
    frame_set_t set;
    frame_set_t other;
    frame_set_t last;
    frame_tx tx;
    bit [7:0] status;
    bit [7:0] lane_count;
    bit [7:0] unused[$];

    // register map after reset
    expect_register(REG_ID, 8'h5a);
    expect_register(REG_CONTROL, 8'h00);
    expect_register(REG_WIDTH, 8'd239);
    expect_register(REG_MARGIN, 8'h08);
    expect_register(REG_HEIGHT_LOW, 8'h1c);
    expect_register(REG_HEIGHT_HIGH, 8'h02);
    expect_register(REG_PHASE, 8'h20);
    expect_register(REG_COST_LIMIT, 8'h20);
    expect_register(REG_CONF_LIMIT, 8'h40);
    expect_register(REG_BIST_FAIL_LOW, 8'h00);
    expect_register(REG_BIST_FAIL_HIGH, 8'h00);
    expect_register(REG_LAYER_CONTROL, 8'h00);
    expect_register(REG_REVISION, REVISION);
    ring_read(REG_LANES, lane_count);
    if (lane_count < 3 || lane_count > 5)
      fail($sformatf("LANES reads %0d, outside 3 to 5", lane_count));
    unused = '{8'h0a, 8'h0b, 8'h0f, 8'h15, 8'h1f, 8'h20, 8'h42, 8'h80, 8'hff};
    foreach (unused[i])
      expect_register(unused[i], 8'h00);

    // read-only and unused addresses ignore writes
    ring_write(REG_ID, 8'hff);
    ring_write(REG_STATUS, 8'hff);
    ring_write(REG_BIST_FAIL_LOW, 8'hff);
    ring_write(REG_BIST_FAIL_HIGH, 8'hff);
    ring_write(REG_REVISION, 8'hff);
    ring_write(8'h15, 8'h55);
    ring_write(8'ha0, 8'h33);
    expect_register(REG_ID, 8'h5a);
    expect_register(REG_BIST_FAIL_LOW, 8'h00);
    expect_register(REG_BIST_FAIL_HIGH, 8'h00);
    expect_register(REG_REVISION, REVISION);
    expect_register(8'h15, 8'h00);
    expect_register(8'ha0, 8'h00);

    set = make_set(16, 2, 1, 0, 6, 12, 30, 80);
    configure(set);
    ready_percent = 85;
    input_gap_percent = 5;
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();

    // refused: stored width of 258 columns
    ring_write(REG_WIDTH, 8'd239);
    ring_write(REG_MARGIN, 8'h09);
    ring_write(REG_CONTROL, 8'h01);
    if (!commit_refused)
      fail("bench: the wide set was not refused by the model");
    expect_register(REG_BIST_FAIL_HIGH, 8'h80);
    read_status(status);
    read_status(status);
    if (status[STATUS_TRANSIT])
      fail($sformatf("status %h: a refused set is in transit", status));
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();

    // refused: zero height, with a legal width
    ring_write(REG_WIDTH, 8'd255);
    ring_write(REG_MARGIN, 8'h00);
    ring_write(REG_HEIGHT_LOW, 8'h00);
    ring_write(REG_HEIGHT_HIGH, 8'h00);
    ring_write(REG_CONTROL, 8'h01);
    expect_register(REG_BIST_FAIL_HIGH, 8'h80);
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();

    // an accepted commit clears the refusal
    other = make_set(20, 1, 0, 1, 7, 55, 25, 100);
    configure(other);
    expect_register(REG_BIST_FAIL_HIGH, 8'h00);
    tx = new_frame(other, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();

    // a commit while the previous set is in transit, with the core clock held so that no acknowledgement comes
    last = make_set(18, 3, 1, 1, 8, 5, 40, 60);
    write_set(last);
    @(negedge clk);
    clk_enable = 0;
    ring_write(REG_CONTROL, 8'h01);
    read_status(status);
    if (!status[STATUS_TRANSIT])
      fail($sformatf("status %h: no set in transit while the core clock is held", status));
    last.phase = 44;
    ring_write(REG_PHASE, 8'(last.phase));
    ring_write(REG_CONTROL, 8'h01);
    read_status(status);
    if (!status[STATUS_TRANSIT])
      fail($sformatf("status %h: no set in transit while the core clock is held", status));
    repeat (3)
      @(posedge ring_clk);
    clk_enable = 1;
    wait_transit();
    tx = new_frame(last, STYLE_MIXED, 90, 5);
    send_frame(tx);

    // writes during a frame change only the shadow registers
    wait_delivered(tx, last.width);
    ring_write(REG_WIDTH, 8'd99);
    ring_write(REG_MARGIN, 8'h17);
    ring_write(REG_HEIGHT_LOW, 8'd77);
    ring_write(REG_PHASE, 8'd3);
    ring_write(REG_COST_LIMIT, 8'd1);
    wait_results();
    tx = new_frame(last, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();
  endtask

  task automatic run_ring();
    frame_set_t set;
    frame_tx tx;
    longint packet;
    bit [7:0] response;
    bit [5:0] nodes[$];
    bit [7:0] data;
    bit [7:0] address;

    set = make_set(22, 2, 0, 0, 7, 29, 30, 80);
    configure(set);

    // packets for other nodes, and none or response commands for this one, pass unchanged
    nodes = '{6'd0, 6'd2, 6'd33, 6'd62, 6'd63};
    foreach (nodes[i])
      for (int command = 0; command < 4; command++) begin
        address = stimulus::range(0, 1) ? REG_WIDTH : 8'(stimulus::random_word());
        ring_access(2'(command), nodes[i], address, 8'(stimulus::random_word()), response);
      end
    ring_access(2'd0, NODE, REG_WIDTH, 8'h33, response);
    ring_access(2'd3, NODE, REG_WIDTH, 8'h44, response);
    expect_register(REG_WIDTH, 8'(set.width - 1));

    // packets cut short are dropped
    ring_drive('{{2'd1, NODE}, REG_WIDTH, 8'h77}, '{1'b1, 1'b0, 1'b0}, 0, packet);
    ring_drive('{{2'd1, NODE}, REG_WIDTH, 8'h78}, '{1'b1, 1'b1, 1'b0}, 0, packet);
    ring_drive('{{2'd1, NODE}, REG_WIDTH, 8'h79, {2'd1, NODE}, REG_HEIGHT_LOW, 8'h05},
               '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1}, 0, packet);
    ring_wait(packet + 3, response);
    expect_register(REG_WIDTH, 8'(set.width - 1));
    expect_register(REG_HEIGHT_LOW, 8'h05);
    if (cut_packets != 3)
      fail($sformatf("bench: %0d packets cut short, expected 3", cut_packets));

    // packets back to back
    ring_drive('{{2'd1, NODE}, REG_COST_LIMIT, 8'h21, {2'd2, NODE}, REG_COST_LIMIT, 8'h00, {2'd1, 6'd5}, 8'h02, 8'h66,
                 {2'd2, NODE}, REG_ID, 8'h99},
               '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1}, 0, packet);
    ring_wait(packet, response);
    ring_wait(packet + 3, response);
    if (response !== 8'h21)
      fail($sformatf("back-to-back read gave %h", response));
    ring_wait(packet + 6, response);
    ring_wait(packet + 9, response);

    // ring traffic while frames run, shadow writes without a commit
    ready_percent = 80;
    input_gap_percent = 5;
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    while (expected.size() != 0) begin
      case (stimulus::range(0, 3))
        0: read_status(data);
        1: ring_access(2'(stimulus::range(0, 3)), 6'(stimulus::range(2, 63)), 8'(stimulus::random_word()),
                       8'(stimulus::random_word()), response);
        2: begin
          address = 8'(stimulus::range(2, 8));
          data = 8'(stimulus::random_word());
          if (address == REG_MARGIN || address == REG_PHASE)
            data = data & 8'h3f;
          if (address == REG_HEIGHT_HIGH)
            data = data & 8'h03;
          ring_write(address, data);
        end
        default: ring_read(8'(stimulus::random_word()), data);
      endcase
    end
    wait_results();
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();
  endtask

  task automatic run_layer();
    frame_set_t set;
    frame_set_t ignoring;
    frame_set_t wide;
    frame_tx first;
    frame_tx second;
    frame_tx third;
    frame_tx tx;
    bit [7:0] response;
    bit [7:0] values[$];

    // revision, and the reserved bits of LAYER_CONTROL
    expect_register(REG_ID, 8'h5a);
    expect_register(REG_REVISION, REVISION);
    values = '{8'hff, 8'hfe, 8'h81, 8'h00, 8'h01, 8'h7e};
    foreach (values[i]) begin
      ring_access(2'd1, NODE, REG_LAYER_CONTROL, values[i], response);
      if (response !== {7'd0, values[i][0]})
        fail($sformatf("write of %h to LAYER_CONTROL answered %h", values[i], response));
      expect_register(REG_LAYER_CONTROL, {7'd0, values[i][0]});
    end

    // writes to REVISION change no register
    ring_write(REG_LAYER_CONTROL, 8'h01);
    values = '{8'h00, 8'hff, 8'h5c, 8'h13};
    values.push_back(8'h12);
    foreach (values[i]) begin
      ring_access(2'd1, NODE, REG_REVISION, values[i], response);
      if (response !== REVISION)
        fail($sformatf("write of %h to REVISION answered %h", values[i], response));
    end
    for (int address = 0; address <= 8'h17; address++)
      if (address != REG_STATUS && address != REG_LANES)
        expect_register(8'(address), register_value(8'(address)));

    set = make_set(20, 2, 0, 0, 8, 37, 20, 60);
    ignoring = set;
    ignoring.ignore_past_flags = 1;
    ready_percent = 90;
    input_gap_percent = 5;
    ring_write(REG_LAYER_CONTROL, 8'h00);
    configure(set);

    // a commit in the middle of a frame takes effect at the next start of frame
    first = new_layer_frame(set);
    start_frame(first);
    queue_beats(first, 0, first.row_start(3));
    wait_input_idle();
    ring_write(REG_LAYER_CONTROL, 8'h01);
    ring_write(REG_CONTROL, 8'h01);
    wait_transit();
    queue_beats(first, first.row_start(3), first.beats.size());
    second = new_layer_frame(ignoring);
    start_frame(second);
    queue_beats(second, 0, second.row_start(4));

    // the first frame's last rows wait at the output while the second frame starts with the new set
    if (decisive_blocks(first, set.height - 2, set.height - 1) == 0)
      fail("bench: the last rows of the first frame have no block that the past field's flags decide");
    wait_delivered(first, (set.height - 2) * set.width + 3);
    ready_stop = 1;
    wait_cycles(2500);
    if (!frame_start_cycle.exists(second.id))
      fail("bench: the second frame did not start while the first frame's last rows waited");
    ready_stop = 0;

    // back to zero while the second frame is in progress
    wait_input_idle();
    ring_write(REG_LAYER_CONTROL, 8'h00);
    ring_write(REG_CONTROL, 8'h01);
    wait_transit();
    queue_beats(second, second.row_start(4), second.beats.size());
    third = new_layer_frame(set);
    send_frame(third);

    // a write without a commit changes only the shadow
    wait_delivered(third, set.width);
    ring_write(REG_LAYER_CONTROL, 8'h01);
    expect_register(REG_LAYER_CONTROL, 8'h01);
    tx = new_layer_frame(set);
    send_frame(tx);
    wait_results();

    // a refused commit carries no part of the set
    ring_write(REG_WIDTH, 8'd239);
    ring_write(REG_MARGIN, 8'h09);
    ring_write(REG_CONTROL, 8'h01);
    expect_register(REG_BIST_FAIL_HIGH, 8'h80);
    tx = new_layer_frame(set);
    send_frame(tx);
    wait_results();

    // another geometry, committed between frames
    wide = make_set(30, 3, 1, 0, 6, 50, 16, 80);
    wide.ignore_past_flags = 1;
    configure(wide);
    expect_register(REG_BIST_FAIL_HIGH, 8'h00);
    tx = new_layer_frame(wide);
    send_frame(tx);

    // the current and next fields' flags still veto foreground
    tx = new_layer_frame(wide, 2);
    send_frame(tx);
    tx = new_layer_frame(wide, 1);
    send_frame(tx);
    tx = new_frame(wide, STYLE_MIXED, 95, 8);
    send_frame(tx);
    wait_results();

    // a commit queued behind a set in transit, with the core clock held so that no acknowledgement comes
    @(negedge clk);
    clk_enable = 0;
    ring_write(REG_LAYER_CONTROL, 8'h00);
    ring_write(REG_CONTROL, 8'h01);
    read_status(response);
    if (!response[STATUS_TRANSIT])
      fail($sformatf("status %h: no set in transit while the core clock is held", response));
    ring_write(REG_LAYER_CONTROL, 8'h01);
    ring_write(REG_CONTROL, 8'h01);
    repeat (3)
      @(posedge ring_clk);
    clk_enable = 1;
    wait_transit();
    tx = new_layer_frame(wide);
    send_frame(tx);
    wait_results();

    // after a core reset the ring node sends the committed set again, the bit included
    core_reset(20);
    wait_transit();
    tx = new_layer_frame(wide);
    send_frame(tx);
    wait_results();

    // a ring reset clears the shadow, and the core keeps its set
    ring_reset_assert();
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4)
      @(posedge ring_clk);
    expect_register(REG_LAYER_CONTROL, 8'h00);
    expect_register(REG_REVISION, REVISION);
    tx = new_layer_frame(wide);
    send_frame(tx);
    wait_results();

    configure(set);
    tx = new_layer_frame(set);
    send_frame(tx);
    wait_results();
    run_layer_phase();
    $display("past field's flags decide foreground in %0d blocks", decided_blocks);
  endtask

  // PHASE and ignore_past_flags alone, committed
  task automatic commit_layer(frame_set_t set);
    ring_write(REG_PHASE, 8'(set.phase));
    ring_write(REG_LAYER_CONTROL, {7'd0, set.ignore_past_flags});
    ring_write(REG_CONTROL, 8'h01);
    wait_transit();
  endtask

  task automatic run_layer_phase();
    frame_set_t set;
    frame_set_t next;
    frame_tx current;
    frame_tx following;
    int phases[$];
    bit flags[$];
    int split;
    int next_split;

    set = make_set(20, 2, 0, 0, 8, 40, 20, 60);
    set.ignore_past_flags = 1;
    ready_percent = 90;
    input_gap_percent = 5;
    ring_write(REG_LAYER_CONTROL, 8'h01);
    configure(set);

    // Each commit changes PHASE bit 5, ignore_past_flags or both in the middle of a frame. With 3 rows in, no
    // row of the frame has started yet, and with 6 in, rows 0 to 2 may have.
    phases = '{24, 63, 32, 31, 32, 0, 33, 5, 31};
    flags = '{1, 1, 0, 1, 1, 0, 1, 1, 0};
    split = 3;
    current = new_layer_frame(set);
    start_frame(current);
    queue_beats(current, 0, current.row_start(split));
    wait_input_idle();
    foreach (phases[i]) begin
      next = set;
      next.phase = phases[i];
      next.ignore_past_flags = flags[i];
      commit_layer(next);
      queue_beats(current, current.row_start(split), current.beats.size());
      next_split = i % 2 == 0 ? 6 : 3;
      following = new_layer_frame(next);
      start_frame(following);
      queue_beats(following, 0, following.row_start(next_split));

      // the last rows wait at the output while the next frame starts with the new set
      if (decisive_blocks(current, set.height - 2, set.height - 1) == 0
          || decisive_blocks(following, 0, 1) == 0)
        fail($sformatf("bench: frames %0d and %0d have no block at their seam that the past field's flags decide",
                       current.id, following.id));
      wait_delivered(current, (set.height - 2) * set.width + 3);
      ready_stop = 1;
      wait_cycles(2500);
      if (!frame_start_cycle.exists(following.id))
        fail($sformatf("bench: frame %0d did not start while the last rows of frame %0d waited", following.id,
                       current.id));
      ready_stop = 0;
      wait_input_idle();
      current = following;
      split = next_split;
    end
    queue_beats(current, current.row_start(split), current.beats.size());
    wait_results();

    // below phase 32 the bit leaves the current and next fields' flags as they were
    next.phase = 17;
    next.ignore_past_flags = 1;
    commit_layer(next);
    current = new_layer_frame(next, 1);
    send_frame(current);
    current = new_layer_frame(next, 2);
    send_frame(current);
    current = new_frame(next, STYLE_MIXED, 95, 8);
    send_frame(current);
    wait_results();
  endtask

  // A set committed and run, then a ring reset and a core reset with no commit between. The core then runs with
  // the reset values, and a commit after them is taken at the start of frame that follows it.
  task automatic ring_then_core_reset(frame_set_t held, frame_set_t later, int commits, int gap);
    frame_set_t reset_values;
    frame_set_t last;
    frame_tx tx;
    frame_tx cut;
    bit [63:0] reset_result;
    bit [63:0] held_result;
    int count;

    reset_values = make_set(240, 8, 0, 0, 540, 32, 32, 64);
    ring_write(REG_LAYER_CONTROL, {7'd0, held.ignore_past_flags});
    repeat (commits)
      configure(held);
    tx = new_layer_frame(held);
    send_frame(tx);
    wait_results();

    // ring reset, then core reset, no commit between
    ring_reset_assert();
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (gap)
      @(posedge ring_clk);
    core_reset(20);
    wait_transit();
    expect_register(REG_LAYER_CONTROL, 8'h00);
    expect_register(REG_PHASE, 8'h20);
    expect_register(REG_WIDTH, 8'd239);

    // The first frame after them has the reset height of 540 rows, more than a run has time for. It is sent
    // up to row 9 and cut by a core reset, and rows 0 to 6, which need no later row, are checked.
    cut = new_first_rows(reset_values, 10);
    former[cut.id] = under_set(cut.data, held, 10);
    count = 0;
    for (int row = 0; row < 7; row++)
      for (int column = 0; column < reset_values.width; column++) begin
        reset_result = retimer_model::block_result(cut.data, row, column);
        held_result = retimer_model::block_result(former[cut.id], row, column);
        if (reset_result[60] != held_result[60])
          count++;
      end
    $display("frame %0d: %0d blocks whose foreground tells the reset values from the set held before", cut.id,
             count);
    if (10 * count < 7 * reset_values.width)
      fail($sformatf("bench: only %0d blocks of frame %0d tell the reset values from the set held before",
                     count, cut.id));
    expect_rows(cut, 0, 4);
    queue_beats(cut, 0, cut.row_start(8));
    wait_delivered(cut, 5 * reset_values.width);

    // a commit in that frame leaves the rows that start after it with the reset values
    ring_write(REG_LAYER_CONTROL, {7'd0, later.ignore_past_flags});
    configure(later);
    expect_rows(cut, 5, 6);
    queue_beats(cut, cut.row_start(8), cut.beats.size());
    wait_delivered(cut, 7 * reset_values.width);
    wait_cycles(1000);

    // a core reset cuts the frame, and the next frame runs with the committed set
    aborted[cut.id] = 1;
    core_reset(20);
    wait_transit();
    tx = new_layer_frame(later);
    start_frame(tx);
    queue_beats(tx, 0, tx.row_start(4));
    wait_input_idle();

    // a commit in the middle of a frame, taken at the next start of frame
    last = later;
    last.phase = later.phase ^ 32;
    commit_layer(last);
    queue_beats(tx, tx.row_start(4), tx.beats.size());
    tx = new_layer_frame(last);
    send_frame(tx);
    wait_results();
  endtask

  task automatic run_reset_sequence();
    frame_set_t held;
    frame_set_t later;

    ready_percent = 90;
    input_gap_percent = 5;

    // a ring reset first, so that each sequence knows the commits since the last one
    ring_reset_assert();
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4)
      @(posedge ring_clk);

    // The held sets share the reset geometry but no other value, and are 11 rows high, so that a core that kept
    // one would give the checked rows, with other contents.
    held = make_set(240, 8, 0, 0, 11, 48, 40, 50);
    held.ignore_past_flags = 1;
    later = make_set(24, 3, 1, 0, 8, 36, 24, 60);
    later.ignore_past_flags = 1;
    ring_then_core_reset(held, later, 1, 6);

    // four commits since the last ring reset, and the core reset right after the ring's
    held = make_set(240, 8, 0, 0, 11, 63, 28, 90);
    held.ignore_past_flags = 1;
    later = make_set(20, 2, 0, 1, 7, 8, 30, 70);
    later.ignore_past_flags = 1;
    ring_then_core_reset(held, later, 2, 1);
  endtask

  // busy and done cross by separate synchronizers, so one read may show neither
  task automatic wait_bist_done(int limit);
    bit [7:0] status;
    int polls;
    int idle_reads;

    polls = 0;
    idle_reads = 0;
    read_status(status);
    while (!status[STATUS_BIST_DONE]) begin
      idle_reads = status[STATUS_BIST_BUSY] ? 0 : idle_reads + 1;
      if (idle_reads > 1) begin
        fail($sformatf("status %h: BIST neither pending nor done", status));
        return;
      end
      if (polls >= limit) begin
        fail($sformatf("BIST not done after %0d status reads", limit));
        return;
      end
      polls++;
      read_status(status);
    end
    repeat (4)
      @(posedge ring_clk);
    read_status(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAILED] || status[STATUS_BIST_BUSY])
      fail($sformatf("status %h after the BIST, expected done, passed and idle", status));
    expect_register(REG_BIST_FAIL_LOW, 8'h00);
    expect_register(REG_BIST_FAIL_HIGH, 8'h00);
  endtask

  // A BIST request made during a core reset, or pending in a frame that a core reset cuts, stays pending and
  // runs once the core is idle.
  task automatic run_bist_reset();
    frame_set_t set;
    frame_tx tx;
    bit [7:0] status;
    real release_ns;

    set = make_set(30, 2, 0, 0, 6, 24, 30, 80);
    power_up();
    configure(set);
    read_status(status);
    if (status[STATUS_TRANSIT] || status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
      fail($sformatf("status %h before the BIST request", status));

    // request during the reset, core idle
    core_reset_assert();
    #(40.0);
    ring_write(REG_CONTROL, 8'h02);
    release_ns = $realtime + 80.0;
    read_status(status);
    if (!status[STATUS_CORE_RESET] || !status[STATUS_BIST_BUSY])
      fail($sformatf("status %h in the core reset after a BIST request, expected in reset and pending", status));
    #(release_ns - $realtime);
    core_reset_release();
    wait_bist_done(150);
    ready_percent = 90;
    input_gap_percent = 5;
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();

    // pending request, frame cut by the reset
    ready_percent = 5;
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_delivered(tx, 1);
    ring_write(REG_CONTROL, 8'h02);
    read_status(status);
    if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
      fail($sformatf("status %h after the BIST request in a frame, expected pending", status));
    aborted[tx.id] = 1;
    core_reset(10);
    wait_bist_done(150);
    ready_percent = 90;
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();
  endtask

  // A bist_start written in a core reset that has cut a running test stays pending and runs once the core is idle.
  // The reset falls 3 to 14 cycles before the write, so the write lands before the reset has crossed to the ring
  // and while the cut test's start may still be crossing back, where the node could take it as joining that test.
  task automatic run_bist_write_reset();
    frame_set_t set;
    bit [7:0] status;
    bit [7:0] response;
    bit [7:0] bytes[$];
    bit valids[$];
    int holds[$];
    int gap;
    int hold;
    int id;
    int errors_before;
    int trials;
    int lost;
    longint start;
    real first_ns;
    real write_ns;
    real fall_ns;

    set = make_set(10, 1, 0, 0, 3, 20, 30, 80);
    holds = '{10, 20, 30, 40};
    trials = 0;
    lost = 0;
    for (int lead = 3; lead <= 14; lead++) begin
      power_up();
      configure(set);
      read_status(status);
      if (status[STATUS_TRANSIT] || status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
        fail($sformatf("status %h before the BIST request", status));

      // two requests, the second's last byte 4 or 5 edges after the first's
      gap = 1 + lead % 2;
      bytes = '{{2'd1, NODE}, REG_CONTROL, 8'h02, 8'h00, {2'd1, NODE}, REG_CONTROL, 8'h02};
      valids = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
      if (gap == 2) begin
        bytes.insert(3, 8'h00);
        valids.insert(3, 1'b0);
      end
      @(negedge ring_clk);
      start = ring_cycle + 3;
      id = ring_submit(bytes, valids, start);
      while (ring_cycle < start + 2)
        @(negedge ring_clk);
      first_ns = $realtime - ring_period_ns / 2.0;
      write_ns = first_ns + (3 + gap) * ring_period_ns;

      // reset falls lead to lead + 1 cycles before the write, port still low at the write
      hold = holds[(lead / 2) % holds.size()];
      if (hold < lead + 2)
        hold = lead + 2;
      while ($realtime + 2.0 * clk_period_ns <= write_ns - lead * clk_period_ns)
        @(negedge clk);
      core_reset_assert();
      fall_ns = $realtime;
      repeat (hold - 1)
        @(negedge clk);
      core_reset_release();
      ring_finish(id, response);

      errors_before = errors;
      wait_bist_done(150);
      trials++;
      if (errors != errors_before) begin
        lost++;
        fail($sformatf("no passed BIST after a bist_start %0.1f cycles into a core reset of %0d, %0.1f after the first",
                       (write_ns - fall_ns) / clk_period_ns, hold, (fall_ns - first_ns) / clk_period_ns));
      end
    end
    $display("bist_start in a core reset: %0d of %0d trials without a passed BIST", lost, trials);
  endtask

  // Each trial starts with the request toggle at 1 and nothing in transit, and resets the core over three edges
  // around a commit. After such a reset the core can capture on the ninth core edge after the port falls, once it
  // has left reset and the toggle has crossed its synchronizer. The trials put that edge on each of the 14 core
  // edges from six before to seven after the first one past the ring edge that follows the packet's last byte,
  // where the ring loads the committed set.
  task automatic run_commit_reset();
    frame_set_t set;
    frame_set_t next;
    frame_tx tx;
    longint start;
    int id;
    int edges;
    real load_ns;
    bit [7:0] response;

    set = make_set(16, 2, 0, 0, 5, 30, 30, 80);
    ready_percent = 90;
    input_gap_percent = 5;
    for (int step = -6; step <= 7; step++) begin
      ring_reset_assert();
      repeat (4)
        @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (4)
        @(posedge ring_clk);
      configure(set);

      // new width, committed around the core reset
      next = set;
      next.width = set.width == 16 ? 17 : 16;
      ring_write(REG_WIDTH, 8'(next.width - 1));
      @(negedge ring_clk);
      start = ring_cycle + 3;
      id = ring_submit('{{2'd1, NODE}, REG_CONTROL, 8'h01}, '{1'b1, 1'b1, 1'b1}, start);
      while (ring_cycle < start + 1)
        @(posedge ring_clk);
      load_ns = $realtime + 2.0 * ring_period_ns;
      @(posedge clk);
      edges = int'($ceil((load_ns - $realtime) / clk_period_ns)) + step;
      repeat (edges - 9)
        @(negedge clk);
      core_reset(3);
      ring_finish(id, response);
      wait_transit();

      // frames after the transit run with the last set committed
      tx = new_frame(next, STYLE_MIXED, 90, 5);
      send_frame(tx);
      wait_results();
      set = next;
    end
  endtask

  // A core reset of two or three edges in the March test, with a frame offered at once. The select falls with
  // the reset, and no macro may be enabled for 12 cycles after it.
  task automatic run_bist_quiet();
    frame_set_t set;
    frame_tx tx;
    bit [7:0] status;
    int offsets[$];
    longint start;

    set = make_set(24, 2, 0, 0, 6, 40, 30, 80);
    ready_percent = 90;
    input_gap_percent = 0;
    offsets = '{200, 900, 1600, 2400};
    foreach (offsets[i]) begin
      // the request toggle at 1, nothing in transit
      ring_reset_assert();
      repeat (4)
        @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (4)
        @(posedge ring_clk);
      configure(set);

      // Offsets count from the write's response, about when the March test starts: 12 quiet and 12 settling
      // cycles after the request reaches the core.
      ring_write(REG_CONTROL, 8'h02);
      start = core_cycle;
      read_status(status);
      if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
        fail($sformatf("status %h after a BIST request with the core idle, expected running", status));
      while (core_cycle - start < offsets[i])
        @(posedge clk);
      core_reset(2 + i % 2);
      tx = new_frame(set, STYLE_MIXED, 90, 5);
      send_frame(tx);
      wait_results();

      // the abandoned test leaves no trace in status
      read_status(status);
      if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_BIST_FAILED])
        fail($sformatf("status %h after a core reset in the BIST, expected neither pending, done nor failed",
                       status));

      // a new request runs a whole test
      ring_write(REG_CONTROL, 8'h02);
      wait_bist_done(150);
    end
    tx = new_frame(set, STYLE_MIXED, 90, 5);
    send_frame(tx);
    wait_results();
  endtask

  // Core resets of two to six edges while a row's candidates are in flight. The lanes start the second block row
  // as the results of the first leave, so the resets fall after 3 to 9 of those results. Each frame is checked up
  // to the reset that cuts it, and the last one whole.
  task automatic run_lane_reset();
    frame_set_t set;
    frame_tx tx;
    int edges[$];

    set = make_set(40, 4, 0, 0, 8, 36, 30, 80);
    configure(set);
    ready_percent = 95;
    input_gap_percent = 0;
    edges = '{2, 4, 5, 6, 3};
    tx = new_frame(set, STYLE_UNIFORM, 100, 6);
    send_frame(tx);
    foreach (edges[i])
      for (int count = 3; count <= 9; count++) begin
        wait_delivered(tx, count);
        core_reset(edges[i]);
        tx = new_frame(set, STYLE_UNIFORM, 100, 6);
        send_frame(tx);
      end
    wait_results();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "short_reset": run_short_reset();
      "config_change": run_config_change();
      "vertical": run_vertical();
      "stripe": run_stripe();
      "bist": run_bist();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "commit": run_commit();
      "ring": run_ring();
      "layer": run_layer();
      "reset_sequence": run_reset_sequence();
      "bist_reset": run_bist_reset();
      "bist_write_reset": run_bist_write_reset();
      "commit_reset": run_commit_reset();
      "bist_quiet": run_bist_quiet();
      "lane_reset": run_lane_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic final_checks();
    bit [7:0] status;
    wait_results();
    wait_cycles(300);
    if (expected.size() != 0)
      fail($sformatf("%0d results outstanding at the end", expected.size()));
    read_status(status);
    if (status[STATUS_CORE_RESET] || status[STATUS_TRANSIT] || status[STATUS_BIST_BUSY])
      fail($sformatf("status %h at the end, expected idle", status));
    if (test_name != "malformed" &&
        (status & STATUS_FLAGS) != 0)
      fail($sformatf("status flags %h at the end of a run with well-formed input", status & STATUS_FLAGS));
    if (bist_requests == 0 && status[STATUS_BIST_DONE])
      fail($sformatf("status %h shows a BIST that was never requested", status));
  endtask

  initial begin : main
    int unsigned name_hash;
    real half;
    int first;

    ring_registers_reset();
    foreach (candidate_count[i])
      candidate_count[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    half = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_high_ns = half;
    clk_low_ns = clk_period_ns - half;
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + int'(test_name[i]);
    stimulus::seed(name_hash ^ (seed * 7919));
    $display("run %s, seed %0d, clk %0.4f ns, ring_clk %0.1f ns, %0d lanes", test_name, seed, clk_period_ns,
             ring_period_ns, lanes);

    fork
      core_clock();
      ring_clock();
      input_driver();
      output_sink();
      ring_server();
      watchdog();
    join_none

    power_up();
    run_test(test_name);

    // +then= names further tests, separated by commas
    first = 0;
    for (int i = 0; i <= then_name.len(); i++)
      if (i == then_name.len() || then_name[i] == ",") begin
        if (i > first)
          run_test(then_name.substr(first, i - 1));
        first = i + 1;
      end
    final_checks();
    finish_run();
  end

endmodule
