module layer_unit
  import retimer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   row_ready_valid,
  output logic                   row_ready_ready,
  input  logic                   row_ready_pair,
  input  logic                   row_ready_first,
  input  logic [CONFIG_BITS-1:0] row_ready_config,
  output logic                   buffer_read_valid,
  output logic                   buffer_read_pair,
  output logic [7:0]             buffer_read_column,
  input  logic [127:0]           buffer_read_data,
  output logic                   pair_release,
  output logic                   pair_release_pair,
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [63:0]            result_data,
  output logic                   result_last,
  output logic                   result_first
);

  localparam int DEPTH = 4;

  // survivor fields
  localparam int SURVIVOR_CHAIN_VALID = 61;
  localparam int SURVIVOR_FOREGROUND = 60;
  localparam int SURVIVOR_CONF = 40;
  localparam int SURVIVOR_COST = 64;
  localparam int SURVIVOR_FLAGS = 76;
  localparam int SURVIVOR_PAST_FLAGS = 80;
  localparam int SURVIVOR_BITS = 82;

  // row being read
  logic       reading;
  logic       row_first;
  logic [7:0] width_m1;
  logic [7:0] cost_limit;
  logic [7:0] conf_limit;
  logic       ignore_past_flags;
  logic [7:0] column;

  // read, return and capture stages
  logic                     read_last;
  logic                     read_first;
  logic                     return_valid;
  logic                     return_last;
  logic                     return_first;
  logic                     capture_valid;
  logic [SURVIVOR_BITS-1:0] capture_data;
  logic                     capture_last;
  logic                     capture_first;

  // output queue, with room counted for every read in flight
  logic [63:0]              queue_data [DEPTH];
  logic [DEPTH-1:0]         queue_last;
  logic [DEPTH-1:0]         queue_first;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [2:0]               queue_count;
  logic [2:0]               reserved;

  logic issue;
  logic pop;

  assign row_ready_ready = !reading && !buffer_read_valid && !return_valid && !capture_valid;
  // four entries cover the three cycles from a read to its queue entry
  assign issue = reading && reserved != 3'(DEPTH);
  assign pop = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      column <= 8'd0;
      buffer_read_valid <= 1'b0;
      pair_release <= 1'b0;
      pair_release_pair <= 1'b0;
    end else begin
      if (row_ready_valid && row_ready_ready) begin
        reading <= 1'b1;
        column <= 8'd0;
      end else if (issue) begin
        column <= column + 8'd1;
        if (column == width_m1) begin
          reading <= 1'b0;
        end
      end

      buffer_read_valid <= issue;

      // the pair is free once its last survivor has been read
      pair_release <= buffer_read_valid && read_last;
      pair_release_pair <= buffer_read_pair;
    end
  end

  // row settings
  logic row_clk;

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      ((row_ready_valid && row_ready_ready) || rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row_first <= 1'b0;
      width_m1 <= 8'd0;
      cost_limit <= 8'd0;
      conf_limit <= 8'd0;
      ignore_past_flags <= 1'b0;
      buffer_read_pair <= 1'b0;
    end else if (row_ready_valid && row_ready_ready) begin
      row_first <= row_ready_first;
      width_m1 <= row_ready_config[CFG_WIDTH_M1 +: 8];
      cost_limit <= row_ready_config[CFG_COST_LIMIT +: 8];
      conf_limit <= row_ready_config[CFG_CONF_LIMIT +: 8];
      ignore_past_flags <= row_ready_config[CFG_IGNORE_PAST_FLAGS];
      buffer_read_pair <= row_ready_pair;
    end
  end

  // read address
  logic read_clk;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      buffer_read_column <= 8'd0;
      read_last <= 1'b0;
      read_first <= 1'b0;
    end else if (issue) begin
      buffer_read_column <= column;
      read_last <= column == width_m1;
      read_first <= row_first && column == 8'd0;
    end
  end

  // the survivor leaves the macro the cycle after its read and is registered there
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      return_valid <= buffer_read_valid;
      capture_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read_valid) begin
      return_last <= read_last;
      return_first <= read_first;
    end
  end

  logic capture_clk;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (return_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (return_valid) begin
      capture_data <= buffer_read_data[SURVIVOR_BITS-1:0];
      capture_last <= return_last;
      capture_first <= return_first;
    end
  end

  // foreground decision
  logic [11:0] cost;
  logic [7:0]  conf;
  logic        foreground;
  logic [63:0] result;

  assign cost = capture_data[SURVIVOR_COST +: 12];
  assign conf = capture_data[SURVIVOR_CONF +: 8];
  // the past field's flags may be left out of the veto
  assign foreground = capture_data[SURVIVOR_CHAIN_VALID]
                      && cost[11:4] <= cost_limit
                      && conf >= conf_limit
                      && capture_data[SURVIVOR_FLAGS +: 4] == 4'd0
                      && (ignore_past_flags || capture_data[SURVIVOR_PAST_FLAGS +: 2] == 2'd0);

  always_comb begin
    result = capture_data[63:0];
    result[SURVIVOR_FOREGROUND] = foreground;
  end

  // output queue, its valid flag a register of its own for the egress
  logic [2:0] queue_count_next;

  assign queue_count_next = queue_count + 3'(capture_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      result_valid <= 1'b0;
      reserved <= 3'd0;
    end else begin
      if (capture_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
      result_valid <= queue_count_next != 3'd0;
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  logic queue_clk;

  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (capture_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (capture_valid) begin
      queue_data[write_pointer] <= result;
      queue_last[write_pointer] <= capture_last;
      queue_first[write_pointer] <= capture_first;
    end
  end

  assign result_data = queue_data[read_pointer];
  assign result_last = queue_last[read_pointer];
  assign result_first = queue_first[read_pointer];

endmodule
