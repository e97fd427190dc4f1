module field_bank
  import retimer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [LANES-1:0]          request_valid,
  input  logic [LANES*8-1:0]        request_address,
  input  logic [LANES*2-1:0]        request_record,
  input  logic [LANES*TAG_BITS-1:0] request_tag,
  output logic [LANES-1:0]          request_taken,
  input  logic                      write_valid,
  output logic                      write_ready,
  input  logic [7:0]                write_address,
  input  logic [127:0]              write_data,
  output logic                      read_valid,
  output logic [2:0]                read_lane,
  output logic [TAG_BITS-1:0]       read_tag,
  output logic [31:0]               read_record,
  input  logic                      read_accept,
  input  logic                      bist_select,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [7:0]                bist_address,
  input  logic                      bist_data,
  input  logic                      bist_compare,
  input  logic                      bist_expect,
  output logic                      bist_mismatch
);

  localparam int OUTPUT_DEPTH = 3;
  localparam int AGE_BITS = $clog2(INGEST_AGE_LIMIT);

  typedef struct packed {
    logic [7:0]          address;
    logic [1:0]          record;
    logic [TAG_BITS-1:0] tag;
  } request_t;

  typedef struct packed {
    logic [2:0]          lane;
    logic [TAG_BITS-1:0] tag;
    logic [31:0]         record;
  } result_t;

  // request queues with bypass
  request_t              incoming [LANES];
  request_t [LANES-1:0][QUEUE_DEPTH-1:0] queue_entry;
  logic [1:0]            queue_count [LANES];
  request_t              head [LANES];
  logic [LANES-1:0]      head_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign incoming[l] = '{address: request_address[l*8 +: 8],
                           record:  request_record[l*2 +: 2],
                           tag:     request_tag[l*TAG_BITS +: TAG_BITS]};
    assign head_valid[l] = (queue_count[l] != 2'd0) || request_valid[l];
    assign head[l] = (queue_count[l] != 2'd0) ? queue_entry[l][0] : incoming[l];
  end

  // read register and skid entries, all registered state
  result_t               output_entry [OUTPUT_DEPTH];
  logic [1:0]            output_count;
  logic                  output_valid;
  logic                  inflight_valid;
  logic [2:0]            inflight_lane;
  logic [TAG_BITS-1:0]   inflight_tag;
  logic [1:0]            inflight_record;
  logic                  read_room;

  // a read is started only when its record is sure to find an entry, so the
  // accept from the crossbar never reaches the macro pins
  assign read_room = (output_count == 2'd0) || (output_count == 2'd1) || ((output_count == 2'd2) && !inflight_valid);

  // ingest entry
  logic                  write_pending;
  logic [AGE_BITS-1:0]   write_age;
  logic [7:0]            write_address_held;
  logic [127:0]          write_data_held;
  logic                  write_urgent;

  assign write_ready = !write_pending;
  assign write_urgent = write_pending && (write_age == AGE_BITS'(INGEST_AGE_LIMIT - 1));

  // arbiter
  logic [LANES-1:0]      lane_request;
  logic [LANES-1:0]      priority_mask;
  logic [LANES-1:0]      masked_request;
  logic [LANES-1:0]      search;
  logic [LANES-1:0]      pick;
  logic [LANES-1:0]      grant_lane;
  logic                  grant_write;

  assign lane_request = head_valid & {LANES{read_room}};
  assign masked_request = lane_request & priority_mask;
  assign search = (masked_request != '0) ? masked_request : lane_request;
  assign pick = search & (~search + LANES'(1));
  assign grant_lane = write_urgent ? '0 : pick;
  assign grant_write = write_pending && (write_urgent || (lane_request == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (grant_lane != '0) begin
      priority_mask <= ~((grant_lane << 1) - LANES'(1));
    end
  end

  // macro port
  logic [7:0]            functional_address;
  logic                  functional_ce;
  logic                  sram_ce;
  logic                  sram_we;
  logic [7:0]            sram_address;
  logic [127:0]          sram_write_data;
  logic [127:0]          sram_read_data;

  always_comb begin
    functional_address = grant_write ? write_address_held : 8'd0;
    for (int l = 0; l < LANES; l++) begin
      functional_address |= grant_lane[l] ? head[l].address : 8'd0;
    end
  end

  assign functional_ce = (grant_lane != '0) || grant_write;

  assign sram_ce = bist_select ? bist_ce : functional_ce;
  assign sram_we = bist_select ? bist_we : grant_write;
  assign sram_address = bist_select ? bist_address : functional_address;
  assign sram_write_data = bist_select ? {128{bist_data}} : write_data_held;

  sram_256x128 u_sram (
    .clk         (clk),
    .reset       (rst),
    .test_enable (scan_en),
    .ce          (sram_ce),
    .we          (sram_we),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data)
  );

  // queue update
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic take;
    logic arrive;

    assign take = grant_lane[l];
    assign arrive = request_valid[l] && !(take && (queue_count[l] == 2'd0));

    // an entry changes only with a request or a queued entry at the head
    logic queue_clk;

    clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (head_valid[l] | rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[l] <= 2'd0;
      end else begin
        queue_count[l] <= queue_count[l] + 2'(arrive) - 2'(take && (queue_count[l] != 2'd0));
      end
    end

    always_ff @(posedge queue_clk) begin
      if (take && (queue_count[l] != 2'd0)) begin
        queue_entry[l][0] <= (arrive && (queue_count[l] == 2'd1)) ? incoming[l] : queue_entry[l][1];
        if (arrive && (queue_count[l] == 2'd2)) begin
          queue_entry[l][1] <= incoming[l];
        end
      end else if (arrive) begin
        if (queue_count[l] == 2'd0) begin
          queue_entry[l][0] <= incoming[l];
        end else begin
          queue_entry[l][1] <= incoming[l];
        end
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      request_taken <= '0;
    end else begin
      request_taken <= grant_lane;
    end
  end

  // read in flight
  logic [2:0]            grant_index;
  logic [TAG_BITS-1:0]   grant_tag;
  logic [1:0]            grant_record;

  always_comb begin
    grant_index = 3'd0;
    grant_tag = '0;
    grant_record = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      grant_index |= grant_lane[l] ? 3'(l) : 3'd0;
      grant_tag |= grant_lane[l] ? head[l].tag : '0;
      grant_record |= grant_lane[l] ? head[l].record : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= grant_lane != '0;
    end
  end

  always_ff @(posedge clk) begin
    inflight_lane <= grant_index;
    inflight_tag <= grant_tag;
    inflight_record <= grant_record;
  end

  // read-word select and output entries
  result_t               arriving;
  logic                  pop;
  logic [1:0]            fill;

  assign arriving = '{lane: inflight_lane, tag: inflight_tag, record: sram_read_data[inflight_record*32 +: 32]};
  assign pop = read_accept && output_valid;
  assign fill = output_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_count <= 2'd0;
      output_valid <= 1'b0;
    end else begin
      output_count <= fill + 2'(inflight_valid);
      output_valid <= (fill != 2'd0) || inflight_valid;
    end
  end

  // the accept from the crossbar is late, so the entries open with any held result
  logic output_clk;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (inflight_valid | output_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_output
    localparam int NEXT = (e + 1 < OUTPUT_DEPTH) ? e + 1 : e;

    always_ff @(posedge output_clk) begin
      if (inflight_valid && (fill == 2'(e))) begin
        output_entry[e] <= arriving;
      end else if (pop) begin
        output_entry[e] <= output_entry[NEXT];
      end
    end
  end

  assign read_valid = output_valid;
  assign read_lane = output_entry[0].lane;
  assign read_tag = output_entry[0].tag;
  assign read_record = output_entry[0].record;

  // ingest entry update
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_age <= '0;
    end else if (write_valid && !write_pending) begin
      write_pending <= 1'b1;
      write_age <= '0;
    end else if (grant_write) begin
      write_pending <= 1'b0;
    end else if (write_pending && !write_urgent) begin
      write_age <= write_age + 1'b1;
    end
  end

  logic write_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      ((write_valid && !write_pending) | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_valid && !write_pending) begin
      write_address_held <= write_address;
      write_data_held <= write_data;
    end
  end

  // bist compare, two cycles after the read
  logic                  compare_pending;
  logic                  expect_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      compare_pending <= bist_compare;
      bist_mismatch <= compare_pending && (sram_read_data != {128{expect_pending}});
    end
  end

  always_ff @(posedge clk) begin
    expect_pending <= bist_expect;
  end

  // the BIST select may take 12 cycles to reach the macro pins (a multicycle path
  // in the bist mode), so no macro enable may be active within 12 cycles after a change
  for (genvar k = 1; k <= BIST_QUIET_CYCLES; k++) begin : g_quiet
    enable_after_select: assert property (@(posedge clk) disable iff (rst) sram_ce |-> bist_select == $past(bist_select, k));
  end

  // the ingest writes only band slots that no lane reads
  band_slot: assert property (@(posedge clk) disable iff (rst)
    write_pending && (grant_lane != '0) |-> functional_address[7:5] != write_address_held[7:5]);

  // lanes on one bank take turns
  for (genvar l = 0; l < LANES; l++) begin : g_turns
    round_robin: assert property (@(posedge clk) disable iff (rst)
      grant_lane[l] && $past(grant_lane[l]) |-> (lane_request & ~grant_lane) == '0);
  end

  // two credits a lane, so a request never finds its queue full
  for (genvar l = 0; l < LANES; l++) begin : g_room
    queue_room: assert property (@(posedge clk) disable iff (rst)
      request_valid[l] |-> queue_count[l] != 2'(QUEUE_DEPTH));
  end

endmodule
