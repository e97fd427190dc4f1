module trajectory_lane
  import retimer_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  row_start,
  input  logic [9:0]            row_index,
  input  logic                  row_pair,
  input  logic [CONFIG_BITS-1:0] row_config,
  output logic                  lane_idle,
  output logic                  request_valid,
  output logic [1:0]            request_field,
  output logic                  request_bank,
  output logic [7:0]            request_address,
  output logic [1:0]            request_record,
  output logic [TAG_BITS-1:0]   request_tag,
  input  logic [BANKS-1:0]      credit_return,
  input  logic [1:0]            return_valid,
  input  logic [63:0]           return_record,
  input  logic [2*TAG_BITS-1:0] return_tag,
  output logic                  survivor_valid,
  input  logic                  survivor_ready,
  output logic                  survivor_pair,
  output logic [7:0]            survivor_column,
  output logic [127:0]          survivor_data
);

  localparam int SLOTS = 10;
  localparam int CANDIDATES = 12;

  localparam logic [1:0] FIELD_PAST = 2'd0;
  localparam logic [1:0] FIELD_CURRENT = 2'd1;
  localparam logic [1:0] FIELD_NEXT = 2'd2;

  // a slot's stage names the lookup it waits for
  localparam logic [1:0] STAGE_FIRST = 2'd0;
  localparam logic [1:0] STAGE_NEXT = 2'd1;
  localparam logic [1:0] STAGE_PAST = 2'd2;

  // row context
  logic [2:0]  row_base;
  logic [7:0]  width_m1;
  logic [3:0]  margin;
  logic        left_edge;
  logic        right_edge;
  logic [5:0]  phase;
  logic        pair;
  logic signed [2:0] row_low;
  logic signed [2:0] row_high;

  logic [9:0]  start_height;
  logic [9:0]  rows_below;

  assign start_height = row_config[CFG_HEIGHT +: 10];
  assign rows_below = start_height - row_index - 10'd1;

  logic row_clk;

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_start | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_start) begin
      row_base <= row_index[2:0];
      width_m1 <= row_config[CFG_WIDTH_M1 +: 8];
      margin <= row_config[CFG_MARGIN +: 4];
      left_edge <= row_config[CFG_LEFT_EDGE];
      right_edge <= row_config[CFG_RIGHT_EDGE];
      phase <= row_config[CFG_PHASE +: 6];
      pair <= row_pair;
      row_low <= (row_index >= 10'd3) ? -3'sd3 : -$signed(3'(row_index));
      row_high <= (rows_below >= 10'd3) ? 3'sd3 : $signed(3'(rows_below));
    end
  end

  // candidate table
  function automatic logic signed [2:0] offset_x(input logic [3:0] k);
    case (k)
      4'd1, 4'd5, 4'd7: offset_x = -3'sd1;
      4'd2, 4'd6, 4'd8: offset_x = 3'sd1;
      4'd9:             offset_x = -3'sd2;
      4'd10:            offset_x = 3'sd2;
      default:          offset_x = 3'sd0;
    endcase
  endfunction

  function automatic logic signed [2:0] offset_y(input logic [3:0] k);
    case (k)
      4'd3, 4'd5, 4'd6: offset_y = -3'sd1;
      4'd4, 4'd7, 4'd8: offset_y = 3'sd1;
      default:          offset_y = 3'sd0;
    endcase
  endfunction

  function automatic logic [5:0] penalty(input logic [3:0] k);
    case (k)
      4'd0:                   penalty = 6'd0;
      4'd1, 4'd2, 4'd3, 4'd4: penalty = 6'd8;
      4'd5, 4'd6, 4'd7, 4'd8: penalty = 6'd16;
      4'd9, 4'd10:            penalty = 6'd24;
      default:                penalty = 6'd32;
    endcase
  endfunction

  function automatic logic signed [5:0] clamp_small(input logic signed [5:0] value,
                                                   input logic signed [5:0] low,
                                                   input logic signed [5:0] high);
    if (value < low) begin
      clamp_small = low;
    end else if (value > high) begin
      clamp_small = high;
    end else begin
      clamp_small = value;
    end
  endfunction

  // block generator
  logic        generator_prime;
  logic        generator_active;
  logic [8:0]  generator_column;
  logic [3:0]  generator_k;
  logic        generator_block;
  logic [7:0]  block_column;
  logic [7:0]  block_centre;
  logic [7:0]  block_window_low;
  logic [7:0]  block_window_high;
  logic signed [5:0] block_low_step;
  logic signed [5:0] block_high_step;

  logic [7:0]  next_centre;
  logic signed [5:0] next_low_step;
  logic signed [5:0] next_high_step;
  logic [7:0]  columns_right;
  logic        next_exists;

  // column window of the next block, as steps from its stored column
  assign next_centre = 8'(margin) + generator_column[7:0];
  assign columns_right = width_m1 - generator_column[7:0];
  assign next_low_step = (left_edge && (generator_column < 9'(margin))) ? -$signed({1'b0, generator_column[4:0]})
                                                                   : -$signed({2'b0, margin});
  assign next_high_step = (right_edge && (columns_right < 8'(margin))) ? $signed({1'b0, columns_right[4:0]})
                                                                  : $signed({2'b0, margin});
  assign next_exists = generator_column <= {1'b0, width_m1};

  // first lookup register
  logic        first_valid;
  logic [3:0]  first_k;
  logic        first_block;
  logic [7:0]  first_column;
  logic [7:0]  first_window_low;
  logic [7:0]  first_window_high;
  logic [7:0]  first_x;
  logic signed [2:0] first_y;
  logic signed [5:0] first_low_step;
  logic signed [5:0] first_high_step;
  logic        first_bank;
  logic [7:0]  first_address;
  logic [1:0]  first_record;

  logic signed [5:0] candidate_dx;
  logic signed [5:0] candidate_dy;
  logic [7:0]  candidate_x;
  logic signed [2:0] candidate_y;
  logic [2:0]  candidate_slot;
  logic        first_load;
  logic        take_first;
  logic        block_load;

  assign candidate_dx = clamp_small(6'(offset_x(generator_k)), block_low_step, block_high_step);
  assign candidate_dy = clamp_small(6'(offset_y(generator_k)), 6'(row_low), 6'(row_high));
  assign candidate_x = block_centre + 8'(candidate_dx);
  assign candidate_y = 3'(candidate_dy);
  assign candidate_slot = row_base + 3'(candidate_y);

  assign first_load = generator_active && (!first_valid || take_first);
  assign block_load = generator_prime || (first_load && (generator_k == 4'(CANDIDATES - 1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      generator_prime <= 1'b0;
      generator_active <= 1'b0;
      first_valid <= 1'b0;
    end else if (row_start) begin
      generator_prime <= 1'b1;
      generator_active <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      if (generator_prime) begin
        generator_prime <= 1'b0;
        generator_active <= next_exists;
      end else if (first_load && (generator_k == 4'(CANDIDATES - 1))) begin
        generator_active <= next_exists;
      end
      if (first_load) begin
        first_valid <= 1'b1;
      end else if (take_first) begin
        first_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      generator_column <= 9'(LANE);
      generator_k <= 4'd0;
      generator_block <= 1'b0;
    end else if (block_load) begin
      generator_column <= generator_column + 9'(LANES);
      if (!generator_prime) begin
        generator_k <= 4'd0;
        generator_block <= !generator_block;
      end
    end else if (first_load) begin
      generator_k <= generator_k + 4'd1;
    end
  end

  // a block is loaded only while the generator runs
  logic block_clk;

  clock_gate u_gate_block (
    .clk         (clk),
    .enable      (generator_prime | generator_active | rst),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!row_start && block_load) begin
      block_column <= generator_column[7:0];
      block_centre <= next_centre;
      block_window_low <= next_centre + 8'(next_low_step);
      block_window_high <= next_centre + 8'(next_high_step);
      block_low_step <= next_low_step;
      block_high_step <= next_high_step;
    end
  end

  // first_load needs generator_active, which is the gate's enable
  logic first_clk;

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (generator_active | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_load) begin
      first_k <= generator_k;
      first_block <= generator_block;
      first_column <= block_column;
      first_window_low <= block_window_low;
      first_window_high <= block_window_high;
      first_x <= candidate_x;
      first_y <= candidate_y;
      first_low_step <= block_low_step - candidate_dx;
      first_high_step <= block_high_step - candidate_dx;
      first_bank <= candidate_x[2];
      first_address <= {candidate_slot, candidate_x[7:3]};
      first_record <= candidate_x[1:0];
    end
  end

  // two credits a bank, and the request register holds one that is not yet counted down
  logic [1:0]       credit_count [BANKS];
  logic [BANKS-1:0] credit_available;
  logic [BANKS-1:0] credit_spent;
  logic [BANKS-1:0] issue_target;

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign credit_available[b] = credit_count[b][1] || (credit_count[b][0] && !credit_spent[b]);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[b] <= 2'd2;
      end else begin
        credit_count[b] <= credit_count[b] - 2'(credit_spent[b]) + 2'(credit_return[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_spent <= '0;
    end else begin
      credit_spent <= issue_target;
    end
  end

  // slot table
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_waiting;
  logic [1:0]             slot_stage [SLOTS];
  logic [SLOTS-1:0]       slot_pending_bank;
  logic [SLOTS-1:0][7:0]  slot_pending_address;
  logic [SLOTS-1:0][1:0]  slot_pending_record;
  logic [SLOTS-1:0][3:0]  slot_k;
  logic [SLOTS-1:0]       slot_block;
  logic [SLOTS-1:0][7:0]  slot_x;
  logic [SLOTS-1:0][2:0]  slot_y;
  logic [SLOTS-1:0][5:0]  slot_low_step;
  logic [SLOTS-1:0][5:0]  slot_high_step;
  logic [SLOTS-1:0][10:0] slot_vx;
  logic [SLOTS-1:0][8:0]  slot_vy;
  logic [SLOTS-1:0][7:0]  slot_conf;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][1:0]  slot_flags_current;
  logic [SLOTS-1:0][1:0]  slot_flags_next;
  logic [SLOTS-1:0][11:0] slot_partial;

  // older[i][j] is set when slot j was allocated before slot i
  logic [SLOTS-1:0]  older [SLOTS];

  // free slot
  logic [SLOTS-1:0]  free_pick;
  logic [3:0]        free_index;
  logic              free_any;

  assign free_pick = ~slot_busy & (slot_busy + SLOTS'(1));
  assign free_any = slot_busy != '1;

  always_comb begin
    free_index = 4'd0;
    for (int i = 0; i < SLOTS; i++) begin
      free_index |= free_pick[i] ? 4'(i) : 4'd0;
    end
  end

  // return registers, with the slot also held decoded to keep the decode off the formers
  logic [1:0]          return_held;
  logic [31:0]         return_data [2];
  logic [TAG_BITS-1:0] return_slot [2];
  logic [SLOTS-1:0]    port_select [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      return_held <= 2'b00;
    end else begin
      return_held <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data[0] <= return_record[31:0];
    return_data[1] <= return_record[63:32];
    return_slot[0] <= return_tag[TAG_BITS-1:0];
    return_slot[1] <= return_tag[2*TAG_BITS-1:TAG_BITS];
    for (int i = 0; i < SLOTS; i++) begin
      port_select[0][i] <= return_tag[TAG_BITS-1:0] == 4'(i);
      port_select[1][i] <= return_tag[2*TAG_BITS-1:TAG_BITS] == 4'(i);
    end
  end

  // column window of the two blocks in flight
  logic [7:0]        window_low [2];
  logic [7:0]        window_high [2];

  logic window_clk;

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      ((first_valid && (first_k == 4'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (take_first && (first_k == 4'd0)) begin
      window_low[first_block] <= first_window_low;
      window_high[first_block] <= first_window_high;
    end
  end

  // address formers, one for each return port
  logic [1:0]        port_stage [2];
  logic [3:0]        port_k [2];
  logic              port_block [2];
  logic [7:0]        port_x [2];
  logic signed [2:0] port_y [2];
  logic signed [5:0] port_low_step [2];
  logic signed [5:0] port_high_step [2];
  logic [10:0]       port_vx [2];
  logic [8:0]        port_vy [2];
  logic [7:0]        port_conf [2];
  logic              port_valid [2];
  logic [1:0]        port_flags_current [2];
  logic [1:0]        port_flags_next [2];
  logic [11:0]       port_partial [2];
  logic [SLOTS-1:0]  port_older_column [2];

  logic [10:0]       port_lookup_vx [2];
  logic [8:0]        port_lookup_vy [2];
  logic [1:0]        port_field [2];
  logic              port_bank [2];
  logic [7:0]        port_address [2];
  logic [1:0]        port_record [2];
  logic [1:0]        port_needs_issue;
  logic [1:0]        port_ready;
  logic [1:0]        port_done;

  for (genvar p = 0; p < 2; p++) begin : g_former
    logic               is_first;
    logic signed [6:0]  step_x;
    logic signed [4:0]  step_y;
    logic [7:0]         column_low;
    logic [7:0]         column_high;
    logic [7:0]         column_moved;
    logic [7:0]         column;
    logic signed [5:0]  row_moved;
    logic signed [5:0]  row;
    logic [2:0]         slot_row;

    always_comb begin
      port_stage[p] = '0;
      port_k[p] = '0;
      port_block[p] = '0;
      port_x[p] = '0;
      port_y[p] = '0;
      port_low_step[p] = '0;
      port_high_step[p] = '0;
      port_vx[p] = '0;
      port_vy[p] = '0;
      port_conf[p] = '0;
      port_valid[p] = '0;
      port_flags_current[p] = '0;
      port_flags_next[p] = '0;
      port_partial[p] = '0;
      port_older_column[p] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (port_select[p][i]) begin
          port_stage[p] |= slot_stage[i];
          port_k[p] |= slot_k[i];
          port_block[p] |= slot_block[i];
          port_x[p] |= slot_x[i];
          port_y[p] |= slot_y[i];
          port_low_step[p] |= slot_low_step[i];
          port_high_step[p] |= slot_high_step[i];
          port_vx[p] |= slot_vx[i];
          port_vy[p] |= slot_vy[i];
          port_conf[p] |= slot_conf[i];
          port_valid[p] |= slot_valid[i];
          port_flags_current[p] |= slot_flags_current[i];
          port_flags_next[p] |= slot_flags_next[i];
          port_partial[p] |= slot_partial[i];
        end
        port_older_column[p][i] = (older[i] & port_select[p]) != '0;
      end
    end

    assign is_first = port_stage[p] == STAGE_FIRST;

    // candidate 11 follows a zero vector from its current-field record
    assign port_lookup_vx[p] = (is_first && (port_k[p] == 4'd11)) ? 11'd0 : return_data[p][REC_VX +: 11];
    assign port_lookup_vy[p] = (is_first && (port_k[p] == 4'd11)) ? 9'd0 : return_data[p][REC_VY +: 9];

    // (4 + (v >>> 2)) >>> 3 equals (v + 16) >>> 5, and (4 - (v >>> 2)) >>> 3 equals (19 - v) >>> 5
    always_comb begin
      if (is_first) begin
        step_x = 7'((13'sd16 + 13'($signed(port_lookup_vx[p]))) >>> 5);
        step_y = 5'((11'sd16 + 11'($signed(port_lookup_vy[p]))) >>> 5);
      end else begin
        step_x = 7'((13'sd19 - 13'($signed(port_lookup_vx[p]))) >>> 5);
        step_y = 5'((11'sd19 - 11'($signed(port_lookup_vy[p]))) >>> 5);
      end
    end

    assign column_low = window_low[port_block[p]];
    assign column_high = window_high[port_block[p]];
    assign column_moved = port_x[p] + 8'(step_x);
    assign column = (step_x < $signed(7'(port_low_step[p]))) ? column_low
                  : (step_x > $signed(7'(port_high_step[p]))) ? column_high
                  : column_moved;

    assign row_moved = 6'(port_y[p]) + 6'(step_y);
    assign row = clamp_small(row_moved, 6'(row_low), 6'(row_high));
    assign slot_row = row_base + row[2:0];

    assign port_field[p] = is_first ? FIELD_NEXT : FIELD_PAST;
    assign port_bank[p] = column[2];
    assign port_address[p] = {slot_row, column[7:3]};
    assign port_record[p] = column[1:0];

    // a fresh lookup issues at once only with a credit in both banks of its field, which keeps the
    // formed bank off the issue select, and waits in its slot otherwise
    assign port_needs_issue[p] = return_held[p] && (port_stage[p] != STAGE_PAST);
    assign port_done[p] = return_held[p] && (port_stage[p] == STAGE_PAST);
    assign port_ready[p] = port_needs_issue[p]
                           && credit_available[{port_field[p], 1'b0}]
                           && credit_available[{port_field[p], 1'b1}];
  end

  // waiting lookups, oldest first
  logic [SLOTS-1:0]  waiting_ready;
  logic [SLOTS-1:0]  waiting_pick;
  logic              waiting_any;
  logic [3:0]        waiting_index;
  logic [1:0]        waiting_field;
  logic              waiting_bank;
  logic [7:0]        waiting_address;
  logic [1:0]        waiting_record;

  for (genvar i = 0; i < SLOTS; i++) begin : g_waiting
    logic [1:0] field;

    assign field = (slot_stage[i] == STAGE_NEXT) ? FIELD_NEXT : FIELD_PAST;
    assign waiting_ready[i] = slot_waiting[i] && credit_available[{field, slot_pending_bank[i]}];
    assign waiting_pick[i] = waiting_ready[i] && ((waiting_ready & older[i]) == '0);
  end

  assign waiting_any = waiting_ready != '0;

  always_comb begin
    waiting_index = 4'd0;
    waiting_field = 2'd0;
    waiting_bank = 1'b0;
    waiting_address = 8'd0;
    waiting_record = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (waiting_pick[i]) begin
        waiting_index |= 4'(i);
        waiting_field |= (slot_stage[i] == STAGE_NEXT) ? FIELD_NEXT : FIELD_PAST;
        waiting_bank |= slot_pending_bank[i];
        waiting_address |= slot_pending_address[i];
        waiting_record |= slot_pending_record[i];
      end
    end
  end

  // issue select, chained lookups by age ahead of first lookups
  logic        port0_before_waiting;
  logic        port1_before_waiting;
  logic        port0_before_port1;
  logic        take_port0;
  logic        take_port1;
  logic        take_waiting;
  logic        chain_ready;
  logic        first_ready;

  assign port0_before_waiting = (waiting_pick & port_older_column[0]) != '0;
  assign port1_before_waiting = (waiting_pick & port_older_column[1]) != '0;
  assign port0_before_port1 = (port_older_column[0] & port_select[1]) != '0;

  assign take_port0 = port_ready[0]
                      && (!port_ready[1] || port0_before_port1)
                      && (!waiting_any || port0_before_waiting);
  assign take_port1 = port_ready[1]
                      && (!port_ready[0] || !port0_before_port1)
                      && (!waiting_any || port1_before_waiting);
  assign take_waiting = waiting_any
                        && (!port_ready[0] || !port0_before_waiting)
                        && (!port_ready[1] || !port1_before_waiting);
  assign chain_ready = port_ready[0] || port_ready[1] || waiting_any;

  // block contexts
  logic [1:0]  context_busy;

  assign first_ready = first_valid
                       && free_any
                       && credit_available[{FIELD_CURRENT, first_bank}]
                       && ((first_k != 4'd0) || !context_busy[first_block]);
  assign take_first = first_ready && !chain_ready;

  // request register
  logic [2:0] waiting_target;
  logic [2:0] issue_bank;

  assign waiting_target = {waiting_field, waiting_bank};
  assign issue_bank = take_port0 ? {port_field[0], port_bank[0]}
                    : take_port1 ? {port_field[1], port_bank[1]}
                    : take_waiting ? waiting_target
                    : {FIELD_CURRENT, first_bank};

  for (genvar b = 0; b < BANKS; b++) begin : g_target
    assign issue_target[b] = (chain_ready || first_ready) && (issue_bank == 3'(b));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= chain_ready || first_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (take_port0) begin
      request_field <= port_field[0];
      request_bank <= port_bank[0];
      request_address <= port_address[0];
      request_record <= port_record[0];
      request_tag <= return_slot[0];
    end else if (take_port1) begin
      request_field <= port_field[1];
      request_bank <= port_bank[1];
      request_address <= port_address[1];
      request_record <= port_record[1];
      request_tag <= return_slot[1];
    end else if (take_waiting) begin
      request_field <= waiting_field;
      request_bank <= waiting_bank;
      request_address <= waiting_address;
      request_record <= waiting_record;
      request_tag <= waiting_index;
    end else begin
      request_field <= FIELD_CURRENT;
      request_bank <= first_bank;
      request_address <= first_address;
      request_record <= first_record;
      request_tag <= free_index;
    end
  end

  // scorer input, taken with the returned record
  logic [1:0]       score1_valid;
  logic [1:0]       score1_final;
  logic [1:0][3:0]  score1_slot;
  logic [1:0][3:0]  score1_k;
  logic [1:0]       score1_block;
  logic [1:0][31:0] score1_record;
  logic [1:0][10:0] score1_vx;
  logic [1:0][8:0]  score1_vy;
  logic [1:0][7:0]  score1_conf;
  logic [1:0]       score1_valid_chain;
  logic [1:0][1:0]  score1_flags_current;
  logic [1:0][1:0]  score1_flags_next;
  logic [1:0][11:0] score1_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      score1_valid <= 2'b00;
    end else begin
      score1_valid <= return_held & {port_stage[1] != STAGE_FIRST, port_stage[0] != STAGE_FIRST};
    end
  end

  // the scorer's data registers load only behind a valid stage
  for (genvar p = 0; p < 2; p++) begin : g_score1_load
    logic score1_clk;

    clock_gate u_gate_score1 (
      .clk         (clk),
      .enable      (return_held[p] | rst),
      .test_enable (scan_en),
      .gated_clk   (score1_clk)
    );

    always_ff @(posedge score1_clk) begin
      score1_final[p] <= port_stage[p] == STAGE_PAST;
      score1_slot[p] <= return_slot[p];
      score1_k[p] <= port_k[p];
      score1_block[p] <= port_block[p];
      score1_record[p] <= return_data[p];
      score1_vx[p] <= port_vx[p];
      score1_vy[p] <= port_vy[p];
      score1_conf[p] <= port_conf[p];
      score1_valid_chain[p] <= port_valid[p];
      score1_flags_current[p] <= port_flags_current[p];
      score1_flags_next[p] <= port_flags_next[p];
      score1_partial[p] <= port_partial[p];
    end
  end

  // scorer first stage: distances
  logic [1:0]       score2_valid;
  logic [1:0]       score2_final;
  logic [1:0][3:0]  score2_slot;
  logic [1:0][3:0]  score2_k;
  logic [1:0]       score2_block;
  logic [1:0][11:0] score2_distance_x;
  logic [1:0][9:0]  score2_distance_y;
  logic [1:0][11:0] score2_base;
  logic [1:0][1:0]  score2_flag_count;
  logic [1:0][7:0]  score2_conf;
  logic [1:0]       score2_valid_chain;
  logic [1:0][10:0] score2_vx;
  logic [1:0][8:0]  score2_vy;
  logic [1:0][1:0]  score2_flags_current;
  logic [1:0][1:0]  score2_flags_next;
  logic [1:0][1:0]  score2_flags_record;

  for (genvar p = 0; p < 2; p++) begin : g_score1
    logic signed [11:0] diff_x;
    logic signed [9:0]  diff_y;
    logic [11:0]        distance_x;
    logic [9:0]         distance_y;
    logic [31:0]        record;
    logic [7:0]         conf_gap;

    assign record = score1_record[p];
    assign conf_gap = ~score1_conf[p];
    assign diff_x = 12'($signed(score1_vx[p])) - 12'($signed(record[REC_VX +: 11]));
    assign diff_y = 10'($signed(score1_vy[p])) - 10'($signed(record[REC_VY +: 9]));
    assign distance_x = diff_x[11] ? 12'(-diff_x) : 12'(diff_x);
    assign distance_y = diff_y[9] ? 10'(-diff_y) : 10'(diff_y);

    logic score2_clk;

    clock_gate u_gate_score2 (
      .clk         (clk),
      .enable      (score1_valid[p] | rst),
      .test_enable (scan_en),
      .gated_clk   (score2_clk)
    );

    always_ff @(posedge score2_clk) begin
      score2_final[p] <= score1_final[p];
      score2_slot[p] <= score1_slot[p];
      score2_k[p] <= score1_k[p];
      score2_block[p] <= score1_block[p];
      score2_distance_x[p] <= distance_x;
      score2_distance_y[p] <= distance_y;
      score2_base[p] <= score1_final[p] ? score1_partial[p]
                                        : {6'd0, conf_gap[7:2]} + {6'd0, penalty(score1_k[p])};
      score2_flag_count[p] <= 2'(record[REC_COVERED]) + 2'(record[REC_UNCOVERED]);
      score2_conf[p] <= (record[REC_CONF +: 8] < score1_conf[p]) ? record[REC_CONF +: 8] : score1_conf[p];
      score2_valid_chain[p] <= score1_valid_chain[p] && record[REC_VALID];
      score2_vx[p] <= score1_vx[p];
      score2_vy[p] <= score1_vy[p];
      score2_flags_current[p] <= score1_flags_current[p];
      score2_flags_next[p] <= score1_flags_next[p];
      score2_flags_record[p] <= record[REC_COVERED +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score2_valid <= 2'b00;
    end else begin
      score2_valid <= score1_valid;
    end
  end

  // scorer second stage: chain cost, saturated, and the partial cost of a next-field record
  logic [12:0] score2_total [2];
  logic [1:0]  partial_write;

  for (genvar p = 0; p < 2; p++) begin : g_score2
    assign score2_total[p] = 13'(score2_base[p]) + 13'(score2_distance_x[p]) + 13'(score2_distance_y[p])
                             + {5'd0, score2_flag_count[p], 6'd0};
    assign partial_write[p] = score2_valid[p] && !score2_final[p];
  end

  typedef struct packed {
    logic        invalid;
    logic [11:0] cost;
    logic [3:0]  k;
  } rank_t;

  typedef struct packed {
    logic [10:0] vx;
    logic [8:0]  vy;
    logic [7:0]  conf;
    logic [1:0]  flags_current;
    logic [1:0]  flags_next;
    logic [1:0]  flags_past;
  } chain_t;

  logic [1:0]   scored_valid;
  logic [1:0]   scored_block;
  rank_t [1:0]  scored_rank;
  chain_t [1:0] scored_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      scored_valid <= 2'b00;
    end else begin
      scored_valid <= score2_valid & score2_final;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_scored_load
    logic scored_clk;

    clock_gate u_gate_scored (
      .clk         (clk),
      .enable      ((score2_valid[p] && score2_final[p]) | rst),
      .test_enable (scan_en),
      .gated_clk   (scored_clk)
    );

    always_ff @(posedge scored_clk) begin
      scored_block[p] <= score2_block[p];
      scored_rank[p] <= '{invalid: !score2_valid_chain[p],
                          cost: (score2_total[p] > 13'd4095) ? 12'd4095 : score2_total[p][11:0],
                          k: score2_k[p]};
      scored_chain[p] <= '{vx: score2_vx[p],
                           vy: score2_vy[p],
                           conf: score2_conf[p],
                           flags_current: score2_flags_current[p],
                           flags_next: score2_flags_next[p],
                           flags_past: score2_flags_record[p]};
    end
  end

  // slot table update
  logic [SLOTS-1:0] allocate;
  logic [SLOTS-1:0] port_hit [2];
  logic [SLOTS-1:0] partial_hit [2];
  logic [1:0]       port_taken;

  assign port_taken = {take_port1, take_port0};

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign allocate[i] = take_first && (free_index == 4'(i));
    assign port_hit[0][i] = return_held[0] && port_select[0][i];
    assign port_hit[1][i] = return_held[1] && port_select[1][i];
    assign partial_hit[0][i] = partial_write[0] && (score2_slot[0] == 4'(i));
    assign partial_hit[1][i] = partial_write[1] && (score2_slot[1] == 4'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[i] <= 1'b0;
        slot_waiting[i] <= 1'b0;
      end else begin
        if (allocate[i]) begin
          slot_busy[i] <= 1'b1;
        end else if ((port_hit[0][i] && port_done[0]) || (port_hit[1][i] && port_done[1])) begin
          slot_busy[i] <= 1'b0;
        end
        if (port_hit[0][i]) begin
          slot_waiting[i] <= port_needs_issue[0] && !take_port0;
        end else if (port_hit[1][i]) begin
          slot_waiting[i] <= port_needs_issue[1] && !take_port1;
        end else if (take_waiting && waiting_pick[i]) begin
          slot_waiting[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        slot_stage[i] <= STAGE_FIRST;
        older[i] <= slot_busy;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (port_hit[p][i]) begin
            slot_stage[i] <= (port_stage[p] == STAGE_FIRST) ? STAGE_NEXT : STAGE_PAST;
          end
        end
        if (take_first) begin
          older[i] <= older[i] & ~free_pick;
        end
      end
    end

    // candidate, loaded when the slot is allocated
    logic allocate_clk;

    clock_gate u_gate_allocate (
      .clk         (clk),
      .enable      ((first_valid && free_pick[i]) | rst),
      .test_enable (scan_en),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      if (allocate[i]) begin
        slot_k[i] <= first_k;
        slot_block[i] <= first_block;
        slot_x[i] <= first_x;
        slot_y[i] <= first_y;
        slot_low_step[i] <= first_low_step;
        slot_high_step[i] <= first_high_step;
      end
    end

    // lookup results and pending lookup, loaded when a record returns to the slot
    logic lookup_clk;

    clock_gate u_gate_lookup (
      .clk         (clk),
      .enable      (port_hit[0][i] | port_hit[1][i] | partial_hit[0][i] | partial_hit[1][i] | rst),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    // record the vector and flags of the current-field record
    always_ff @(posedge lookup_clk) begin
      for (int p = 0; p < 2; p++) begin
        if (port_hit[p][i] && (port_stage[p] == STAGE_FIRST)) begin
          slot_vx[i] <= port_lookup_vx[p];
          slot_vy[i] <= port_lookup_vy[p];
          slot_conf[i] <= return_data[p][REC_CONF +: 8];
          slot_valid[i] <= return_data[p][REC_VALID];
          slot_flags_current[i] <= return_data[p][REC_COVERED +: 2];
        end
        if (partial_hit[p][i]) begin
          slot_conf[i] <= score2_conf[p];
          slot_valid[i] <= score2_valid_chain[p];
          slot_flags_next[i] <= score2_flags_record[p];
          slot_partial[i] <= score2_total[p][11:0];
        end
      end
    end

    always_ff @(posedge lookup_clk) begin
      for (int p = 0; p < 2; p++) begin
        if (port_hit[p][i] && !port_taken[p]) begin
          slot_pending_bank[i] <= port_bank[p];
          slot_pending_address[i] <= port_address[p];
          slot_pending_record[i] <= port_record[p];
        end
      end
    end
  end

  // best of 12, one context for each of two blocks in flight
  logic [1:0]      context_done;
  logic [1:0][7:0] context_column;
  logic [1:0][3:0] context_count;
  rank_t [1:0]     context_rank;
  chain_t [1:0]    context_chain;
  logic            output_valid;
  logic            output_load;
  logic            output_context;
  logic            final_valid;

  assign output_context = !context_done[0];
  // a block takes at least 36 cycles, so each stage behind the contexts loads only when empty and the
  // accept from the trajectory buffer stays off the wide loads
  assign output_load = (context_done != 2'b00) && !final_valid;

  for (genvar b = 0; b < 2; b++) begin : g_context
    logic       match0;
    logic       match1;
    logic       zero_before_one;
    logic       zero_wins;
    logic       one_wins;
    logic [3:0] count_next;

    assign match0 = scored_valid[0] && (scored_block[0] == 1'(b));
    assign match1 = scored_valid[1] && (scored_block[1] == 1'(b));
    assign zero_before_one = scored_rank[0] < scored_rank[1];
    assign zero_wins = match0 && (scored_rank[0] < context_rank[b]) && (!match1 || zero_before_one);
    assign one_wins = match1 && (scored_rank[1] < context_rank[b]) && (!match0 || !zero_before_one);
    assign count_next = context_count[b] + 4'(match0) + 4'(match1);

    always_ff @(posedge clk) begin
      if (rst) begin
        context_busy[b] <= 1'b0;
        context_done[b] <= 1'b0;
      end else if (take_first && (first_k == 4'd0) && (first_block == 1'(b))) begin
        context_busy[b] <= 1'b1;
        context_done[b] <= 1'b0;
      end else if (output_load && (output_context == 1'(b))) begin
        context_busy[b] <= 1'b0;
        context_done[b] <= 1'b0;
      end else if ((match0 || match1) && (count_next == 4'(CANDIDATES))) begin
        context_done[b] <= 1'b1;
      end
    end

    // the count holds without a match, so the context loads only with a match or a new block
    logic context_clk;

    clock_gate u_gate_context (
      .clk         (clk),
      .enable      (match0 | match1 | (first_valid && (first_k == 4'd0) && (first_block == 1'(b))) | rst),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (take_first && (first_k == 4'd0) && (first_block == 1'(b))) begin
        context_column[b] <= first_column;
        context_count[b] <= 4'd0;
        context_rank[b] <= '1;
      end else begin
        context_count[b] <= count_next;
        if (zero_wins) begin
          context_rank[b] <= scored_rank[0];
          context_chain[b] <= scored_chain[0];
        end else if (one_wins) begin
          context_rank[b] <= scored_rank[1];
          context_chain[b] <= scored_chain[1];
        end
      end
    end
  end

  // finished block, then projector and survivor register
  logic [7:0]   final_column;
  rank_t        final_rank;
  chain_t       final_chain;
  logic         survivor_load;
  logic signed [17:0] project_x;
  logic signed [15:0] project_y;
  logic [127:0] survivor;

  assign survivor_load = final_valid && !output_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else if (output_load) begin
      final_valid <= 1'b1;
    end else if (survivor_load) begin
      final_valid <= 1'b0;
    end
  end

  logic final_clk;

  clock_gate u_gate_final (
    .clk         (clk),
    .enable      (output_load | rst),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (output_load) begin
      final_column <= context_column[output_context];
      final_rank <= context_rank[output_context];
      final_chain <= context_chain[output_context];
    end
  end

  assign project_x = $signed(final_chain.vx) * $signed({1'b0, phase});
  assign project_y = $signed(final_chain.vy) * $signed({1'b0, phase});

  always_comb begin
    survivor = '0;
    if (!final_rank.invalid) begin
      survivor[10:0] = final_chain.vx;
      survivor[19:11] = final_chain.vy;
      survivor[30:20] = project_x[16:6];
      survivor[39:31] = project_y[14:6];
      survivor[47:40] = final_chain.conf;
      survivor[55:48] = final_rank.cost[11:4];
      survivor[59:56] = final_rank.k;
      survivor[61] = 1'b1;
      survivor[63:62] = final_chain.flags_current;
      survivor[75:64] = final_rank.cost;
      survivor[77:76] = final_chain.flags_current;
      survivor[79:78] = final_chain.flags_next;
      survivor[81:80] = final_chain.flags_past;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (survivor_load) begin
      output_valid <= 1'b1;
    end else if (survivor_ready) begin
      output_valid <= 1'b0;
    end
  end

  logic survivor_clk;

  clock_gate u_gate_survivor (
    .clk         (clk),
    .enable      (survivor_load | rst),
    .test_enable (scan_en),
    .gated_clk   (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    if (survivor_load) begin
      survivor_column <= final_column;
      survivor_data <= survivor;
    end
  end

  assign survivor_valid = output_valid;
  assign survivor_pair = pair;

  // idle once the row's last survivor has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle <= 1'b1;
    end else if (row_start) begin
      lane_idle <= 1'b0;
    end else begin
      lane_idle <= !generator_prime && !generator_active && !first_valid && (context_busy == 2'b00)
                   && !final_valid && (!output_valid || survivor_ready);
    end
  end

  // A candidate whose lookups never wait is scored within 16 cycles of its first issue. One that a core reset cut
  // in those cycles is left out, as the reset discards it.
  for (genvar i = 0; i < SLOTS; i++) begin : g_bound
    logic issued_first;
    logic issued_next;
    logic issued_past;
    logic returned;
    logic scored;

    assign issued_first = request_valid && (request_tag == 4'(i)) && (request_field == FIELD_CURRENT);
    assign issued_next = request_valid && (request_tag == 4'(i)) && (request_field == FIELD_NEXT);
    assign issued_past = request_valid && (request_tag == 4'(i)) && (request_field == FIELD_PAST);
    assign returned = (return_valid[0] && (return_tag[3:0] == 4'(i))) || (return_valid[1] && (return_tag[7:4] == 4'(i)));
    assign scored = (score2_valid[0] && score2_final[0] && (score2_slot[0] == 4'(i)))
                 || (score2_valid[1] && score2_final[1] && (score2_slot[1] == 4'(i)));

    issue_to_score: assert property (@(posedge clk) disable iff (rst)
      $past(issued_first, 16) && $past(issued_next, 12) && $past(issued_past, 8) && $past(returned, 6)
      && !($past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) || $past(rst, 5) || $past(rst, 6)
           || $past(rst, 7) || $past(rst, 8) || $past(rst, 9) || $past(rst, 10) || $past(rst, 11)
           || $past(rst, 12) || $past(rst, 13) || $past(rst, 14) || $past(rst, 15) || $past(rst, 16))
      |-> scored || $past(scored, 1) || $past(scored, 2) || $past(scored, 3));
  end

  // credit reads inside the six banks
  for (genvar p = 0; p < 2; p++) begin : g_port_credit
    port_credit_in_range: assert property (@(posedge clk) disable iff (rst)
      port_needs_issue[p] |-> {port_field[p], 1'b1} < 3'(BANKS));
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_waiting_credit
    waiting_credit_in_range: assert property (@(posedge clk) disable iff (rst)
      slot_waiting[i] |-> {g_waiting[i].field, slot_pending_bank[i]} < 3'(BANKS));
  end

endmodule
