module ingest
  import retimer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [127:0]           in_tdata,
  input  logic                   in_tvalid,
  output logic                   in_tready,
  input  logic                   in_tlast,
  input  logic [2:0]             in_tuser,
  input  logic [CONFIG_BITS-1:0] config_next,
  input  logic                   config_valid,
  output logic                   write_valid,
  input  logic                   write_ready,
  output logic [1:0]             write_field,
  output logic                   write_bank,
  output logic [7:0]             write_address,
  output logic [127:0]           write_data,
  output logic                   row_start,
  output logic [9:0]             row_index,
  output logic                   row_pair,
  output logic [CONFIG_BITS-1:0] row_config,
  input  logic [LANES-1:0]       lane_idle,
  output logic                   row_ready_valid,
  input  logic                   row_ready_ready,
  output logic                   row_ready_pair,
  output logic                   row_ready_first,
  output logic [CONFIG_BITS-1:0] row_ready_config,
  input  logic                   pair_release,
  input  logic                   pair_release_pair,
  input  logic                   bist_active,
  output logic                   ingest_idle,
  output logic                   flag_short_row,
  output logic                   flag_missing_last,
  output logic                   flag_bad_beat
);

  // a row counts as written this many cycles after its last write left for the
  // crossbar, which covers the wait of that write in its bank
  localparam int WRITE_GUARD = 16;
  // lane_idle is not looked at until this many cycles after row_start
  localparam int START_GUARD = 16;
  // band rows beyond the output row
  localparam int BAND_AHEAD = 4;

  typedef enum logic [1:0] {
    WAIT_START,
    IN_FRAME,
    ZERO_FILL
  } state_t;

  // input register, loaded while empty
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_last;
  logic [2:0]   input_user;
  logic         accept;
  logic         consume;

  assign accept = in_tvalid && in_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else if (accept) begin
      input_valid <= 1'b1;
    end else if (consume) begin
      input_valid <= 1'b0;
    end
  end

  // a copy of the empty state drives the wide load enable
  logic input_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_load <= 1'b1;
    end else begin
      input_load <= !(accept || (input_valid && !consume));
    end
  end

  // Every gate is also open in reset, so that the registers behind it see the synchronous reset.
  logic input_clk;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_load || rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (input_load) begin
      input_data <= in_tdata;
      input_last <= in_tlast;
      input_user <= in_tuser;
    end
  end

  // frame position of the next stored beat
  state_t                 state;
  logic [CONFIG_BITS-1:0] frame_config;
  logic [5:0]             last_beat;
  logic [9:0]             last_row;
  logic [9:0]             row;
  logic [1:0]             field;
  logic [5:0]             beat;

  // set on offer, with its beats per field row, ceil((W + 2M) / 4)
  logic [CONFIG_BITS-1:0] offered_config;
  logic [8:0]             offered_stored_width_m1;
  logic [5:0]             next_last_beat;

  assign offered_stored_width_m1 = {1'b0, config_next[CFG_WIDTH_M1 +: 8]}
                                   + {4'd0, config_next[CFG_MARGIN +: 4], 1'b0};

  // held while a beat waits at the start of a frame, so that the set is still the
  // one adopted when the row control takes it over a cycle later
  logic offered_load;
  logic offered_clk;

  clock_gate u_gate_offered (
    .clk         (clk),
    .enable      (offered_load || rst),
    .test_enable (scan_en),
    .gated_clk   (offered_clk)
  );

  always_ff @(posedge offered_clk) begin
    if (offered_load) begin
      offered_config <= config_next;
      next_last_beat <= offered_stored_width_m1[8] ? 6'd63 : offered_stored_width_m1[7:2];
    end
  end

  // beat classification
  logic       write_busy;
  logic       fill;
  logic       frame_start;
  logic       beat_good;
  logic       at_last_beat;
  logic       store;
  logic       short_row;
  logic       missing_last;
  logic       field_row_end;
  logic       row_end;
  logic       frame_end;

  assign write_busy = write_valid;
  assign consume = input_valid && !write_busy;
  assign fill = state == ZERO_FILL && !write_busy;

  assign frame_start = state == WAIT_START && input_user[2] && input_user[1:0] == 2'd0;
  assign beat_good = frame_start || (state == IN_FRAME && !input_user[2] && input_user[1:0] == field);
  assign at_last_beat = beat == (state == WAIT_START ? next_last_beat : last_beat);

  assign store = (consume && beat_good) || fill;
  assign short_row = consume && beat_good && !at_last_beat && input_last;
  assign missing_last = consume && beat_good && at_last_beat && !input_last;
  assign field_row_end = store && at_last_beat;
  assign row_end = field_row_end && field == 2'd2;
  assign frame_end = row_end && row == last_row;

  state_t     next_state;
  logic [9:0] next_row;
  logic [1:0] next_field;
  logic [5:0] next_beat;

  always_comb begin
    next_state = state;
    next_row = row;
    next_field = field;
    next_beat = beat;

    if (store) begin
      next_beat = beat + 6'd1;
    end

    if (consume && frame_start) begin
      next_state = IN_FRAME;
    end

    if (short_row) begin
      next_state = ZERO_FILL;
    end

    if (field_row_end) begin
      next_beat = 6'd0;
      if (field != 2'd2) begin
        next_state = IN_FRAME;
        next_field = field + 2'd1;
      end else if (frame_end) begin
        next_state = WAIT_START;
        next_field = 2'd0;
        next_row = 10'd0;
      end else begin
        next_state = IN_FRAME;
        next_field = 2'd0;
        next_row = row + 10'd1;
      end
    end
  end

  // row control state used by the flow control
  logic        frame_open;
  logic [10:0] room_limit;
  logic [9:0]  rows_written;
  logic [9:0]  rows_started;
  logic [9:0]  rows_finished;

  logic frame_begun;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_begun <= 1'b0;
      offered_load <= 1'b1;
    end else begin
      frame_begun <= consume && frame_start;
      offered_load <= next_state == WAIT_START && !(accept || (input_valid && !consume));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_START;
      last_beat <= 6'd0;
      row <= 10'd0;
      field <= 2'd0;
      beat <= 6'd0;
    end else begin
      state <= next_state;
      row <= next_row;
      field <= next_field;
      beat <= next_beat;
      if (consume && frame_start) begin
        last_beat <= next_last_beat;
      end
    end
  end

  // set of the open frame
  logic frame_clk;

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_begun || rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      frame_config <= '0;
      last_row <= 10'd0;
    end else if (frame_begun) begin
      frame_config <= offered_config;
      last_row <= offered_config[CFG_HEIGHT +: 10] - 10'd1;
    end
  end

  // band room; a row begins at field 0 beat 0 of rows 1 and up
  logic room_current;
  logic room_following;
  logic at_row_begin;
  logic waiting_next;
  logic filling_next;
  logic room_next;

  assign room_current = {1'b0, row} <= room_limit;
  assign room_following = {1'b0, row} < room_limit;
  assign at_row_begin = state == IN_FRAME && field == 2'd0 && beat == 6'd0;
  assign waiting_next = (state == WAIT_START && !(consume && frame_start)) || frame_end;
  assign filling_next = short_row || (state == ZERO_FILL && !field_row_end);

  always_comb begin
    if (row_end) begin
      room_next = room_following;
    end else if (at_row_begin) begin
      room_next = room_current;
    end else begin
      room_next = 1'b1;
    end
  end

  // at most one beat every other cycle, well above the lanes' rate
  logic ready_next;

  always_comb begin
    ready_next = config_valid && !accept && (!input_valid || consume) && !filling_next;
    if (waiting_next) begin
      ready_next = ready_next && !bist_active && !frame_open;
    end else begin
      ready_next = ready_next && room_next;
    end
  end

  // no beat is taken in a cycle with the reset asserted, where it would be lost
  logic ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign in_tready = ready && !rst;

  // band write
  logic write_row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (store) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  // the write register follows the position while it is free, so that its load
  // enable is a flop of its own and not the classification
  logic write_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_load <= 1'b1;
    end else begin
      write_load <= !(store || (write_valid && !write_ready));
    end
  end

  logic write_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_load) begin
      write_field <= field;
      write_bank <= beat[0];
      write_address <= {row[2:0], beat[5:1]};
      write_data <= state == ZERO_FILL ? 128'd0 : input_data;
      write_row_end <= row_end;
    end
  end

  // malformed input flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_short_row <= 1'b0;
      flag_missing_last <= 1'b0;
      flag_bad_beat <= 1'b0;
    end else begin
      if (short_row) begin
        flag_short_row <= 1'b1;
      end
      if (missing_last) begin
        flag_missing_last <= 1'b1;
      end
      if (consume && !beat_good) begin
        flag_bad_beat <= 1'b1;
      end
    end
  end

  // rows written, counted after the guard
  logic [WRITE_GUARD-1:0] written_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_delay <= '0;
    end else begin
      written_delay <= {written_delay[WRITE_GUARD-2:0], write_valid && write_ready && write_row_end};
    end
  end

  // row control
  logic [9:0]  frame_height;
  logic [10:0] start_limit;
  logic        lanes_idle;
  logic        row_in_flight;
  logic [$clog2(START_GUARD)-1:0] flight_age;
  logic        flight_settled;
  logic        flight_first;
  logic        flight_pair;
  logic        next_pair;
  logic [1:0]  pair_busy;
  logic        rows_ready;
  logic        can_start;
  logic        row_finished;

  // a row in flight keeps its successor back for longer than the limit takes to follow
  assign frame_height = frame_config[CFG_HEIGHT +: 10];
  assign can_start = frame_open && !row_in_flight && lanes_idle && !pair_busy[next_pair] && rows_ready;
  assign row_finished = row_in_flight && flight_settled && lanes_idle;

  // queue of finished rows towards the layer unit
  logic                   queue_push;
  logic                   queue_pop;
  logic [1:0]             queue_valid;
  logic [1:0]             queue_pair;
  logic [1:0]             queue_first;
  logic [CONFIG_BITS-1:0] queue_config [2];

  assign queue_push = row_finished;
  assign queue_pop = queue_valid[0] && row_ready_ready;

  // The past field's flags leave the veto only in frames whose instant lies nearer the next field, so the
  // queue carries ignore_past_flags already combined with phase bit 5 of the same set.
  logic [CONFIG_BITS-1:0] finished_config;

  always_comb begin
    finished_config = frame_config;
    finished_config[CFG_IGNORE_PAST_FLAGS] = frame_config[CFG_IGNORE_PAST_FLAGS] && frame_config[CFG_PHASE + 5];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      lanes_idle <= 1'b0;
      row_in_flight <= 1'b0;
      next_pair <= 1'b0;
      pair_busy <= 2'b00;
      row_start <= 1'b0;
    end else begin
      lanes_idle <= &lane_idle;
      row_start <= can_start;

      if (can_start) begin
        next_pair <= !next_pair;
        pair_busy[next_pair] <= 1'b1;
        row_in_flight <= 1'b1;
      end

      if (row_finished) begin
        row_in_flight <= 1'b0;
        if (rows_started == frame_height) begin
          frame_open <= 1'b0;
        end
      end

      if (pair_release) begin
        pair_busy[pair_release_pair] <= 1'b0;
      end

      if (frame_begun) begin
        frame_open <= 1'b1;
      end
    end
  end

  // counters of the open frame, cleared when it begins
  always_ff @(posedge clk) begin
    // rows beyond the last count as written
    if ({1'b0, rows_started} + 11'(BAND_AHEAD) > {1'b0, frame_height}) begin
      start_limit <= {1'b0, frame_height};
    end else begin
      start_limit <= {1'b0, rows_started} + 11'(BAND_AHEAD);
    end

    rows_ready <= {1'b0, rows_written} >= start_limit;
    room_limit <= {1'b0, rows_finished} + 11'(BAND_AHEAD);

    if (written_delay[WRITE_GUARD-1]) begin
      rows_written <= rows_written + 10'd1;
    end

    if (can_start) begin
      rows_started <= rows_started + 10'd1;
      flight_age <= '0;
      flight_settled <= 1'b0;
    end else if (flight_age != '1) begin
      flight_age <= flight_age + 1'b1;
    end else begin
      flight_settled <= 1'b1;
    end

    if (row_finished) begin
      rows_finished <= rows_finished + 10'd1;
    end

    // every frame starts in band slot 0, and no row starts before the limit is
    // worked out from the new height
    if (frame_begun) begin
      room_limit <= 11'(BAND_AHEAD);
      start_limit <= '1;
      rows_ready <= 1'b0;
      rows_written <= 10'd0;
      rows_started <= 10'd0;
      rows_finished <= 10'd0;
    end
  end

  // row handed to the lanes
  logic start_clk;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (can_start || rst),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (can_start) begin
      row_index <= rows_started;
      row_pair <= next_pair;
      flight_first <= rows_started == 10'd0;
      flight_pair <= next_pair;
    end
  end

  // the set of the open frame stays in place until every row of the frame is finished
  assign row_config = frame_config;

  // finished rows, at most one for each pair
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else begin
      case ({queue_push, queue_pop})
        2'b10: begin
          if (queue_valid[0]) begin
            queue_valid[1] <= 1'b1;
          end else begin
            queue_valid[0] <= 1'b1;
          end
        end
        2'b01: begin
          queue_valid <= {1'b0, queue_valid[1]};
        end
        default: ;
      endcase
    end
  end

  // The gate opens on any entry or finished row. The exact load depends on row_ready_ready, which the layer
  // unit forms from its own state, and is left to the conditions inside.
  logic queue_clk;

  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_valid[0] || row_finished || rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_pop) begin
      if (queue_valid[1]) begin
        queue_pair[0] <= queue_pair[1];
        queue_first[0] <= queue_first[1];
        queue_config[0] <= queue_config[1];
      end else begin
        queue_pair[0] <= flight_pair;
        queue_first[0] <= flight_first;
        queue_config[0] <= finished_config;
      end
    end else if (queue_push && !queue_valid[0]) begin
      queue_pair[0] <= flight_pair;
      queue_first[0] <= flight_first;
      queue_config[0] <= finished_config;
    end

    if (queue_push && (queue_pop ? queue_valid[1] : queue_valid[0])) begin
      queue_pair[1] <= flight_pair;
      queue_first[1] <= flight_first;
      queue_config[1] <= finished_config;
    end
  end

  assign row_ready_valid = queue_valid[0];
  assign row_ready_pair = queue_pair[0];
  assign row_ready_first = queue_first[0];
  assign row_ready_config = queue_config[0];

  // idle for the bist
  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_idle <= 1'b0;
    end else begin
      ingest_idle <= state == WAIT_START && !input_valid && !accept && !write_valid
                     && !frame_open && pair_busy == 2'b00;
    end
  end

endmodule
