module memory_bist
  import retimer_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              bist_request,
  output logic              bist_taken,
  input  logic              core_idle,
  output logic              bist_active,
  output logic              bist_select,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_address,
  output logic              bist_data,
  output logic              bist_compare,
  output logic              bist_expect,
  input  logic [MACROS-1:0] bist_mismatch,
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_failed,
  output logic [MACROS-1:0] bist_fail
);

  typedef enum logic [3:0] {
    RESET_QUIET,
    IDLE,
    PENDING,
    QUIET_BEFORE,
    SETTLE,
    MARCH,
    DRAIN,
    QUIET_AFTER,
    RESULT,
    FINISH
  } state_t;

  localparam int QUIET_COUNT_BITS = $clog2(BIST_QUIET_CYCLES + 1);
  localparam int DRAIN_CYCLES = 4;
  localparam int LAST_ELEMENT = 5;

  state_t                      state;
  logic [QUIET_COUNT_BITS-1:0] quiet_count;
  logic                        idle_seen;

  // march position, with the address counted upwards and mirrored for the down elements
  logic [2:0] element;
  logic [7:0] count;
  logic       second_operation;
  logic       element_down;
  logic       element_single;
  logic       element_end;
  logic       step_write;
  logic       step_value;

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_single = element == 3'd0 || element == 3'd5;
  assign element_end = (element_single || second_operation) && count == 8'd255;

  always_comb begin
    case (element)
      3'd0: step_write = 1'b1;
      3'd5: step_write = 1'b0;
      default: step_write = second_operation;
    endcase
  end

  // background read before the write of elements 1 to 4, the other value after
  always_comb begin
    case (element)
      3'd0: step_value = 1'b0;
      3'd1: step_value = second_operation;
      3'd2: step_value = !second_operation;
      3'd3: step_value = second_operation;
      3'd4: step_value = !second_operation;
      default: step_value = 1'b0;
    endcase
  end

  logic [MACROS-1:0] fail_sticky;

  // A core reset lowers the select at once, so the functional side is held off for the quiet interval after it,
  // as after a test.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESET_QUIET;
      quiet_count <= '0;
      idle_seen <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      second_operation <= 1'b0;
      bist_active <= 1'b1;
      bist_select <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_failed <= 1'b0;
    end else begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_compare <= 1'b0;

      case (state)
        RESET_QUIET: begin
          quiet_count <= quiet_count + 1'b1;
          if (quiet_count == QUIET_COUNT_BITS'(BIST_QUIET_CYCLES - 1)) begin
            state <= IDLE;
            bist_active <= 1'b0;
          end
        end

        IDLE: begin
          bist_busy <= 1'b0;
          if (bist_request && !bist_taken) begin
            state <= PENDING;
            idle_seen <= 1'b0;
            bist_active <= 1'b1;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_failed <= 1'b0;
          end
        end

        // idle on two cycles in a row, so that a beat taken in the cycle bist_active rose is seen
        PENDING: begin
          idle_seen <= core_idle;
          if (core_idle && idle_seen) begin
            state <= QUIET_BEFORE;
            quiet_count <= '0;
          end
        end

        QUIET_BEFORE: begin
          quiet_count <= quiet_count + 1'b1;
          if (quiet_count == QUIET_COUNT_BITS'(BIST_QUIET_CYCLES - 1)) begin
            state <= SETTLE;
            quiet_count <= '0;
            bist_select <= 1'b1;
          end
        end

        // the select may take the quiet interval to reach every macro multiplexer
        SETTLE: begin
          quiet_count <= quiet_count + 1'b1;
          if (quiet_count == QUIET_COUNT_BITS'(BIST_QUIET_CYCLES - 1)) begin
            state <= MARCH;
            element <= 3'd0;
            count <= 8'd0;
            second_operation <= 1'b0;
          end
        end

        MARCH: begin
          bist_ce <= 1'b1;
          bist_we <= step_write;
          bist_data <= step_value;
          bist_compare <= !step_write;
          bist_expect <= step_value;

          if (element_single) begin
            second_operation <= 1'b0;
          end else begin
            second_operation <= !second_operation;
          end

          if (element_end) begin
            if (element == 3'(LAST_ELEMENT)) begin
              state <= DRAIN;
              quiet_count <= '0;
            end else begin
              element <= element + 3'd1;
            end
          end

          if (element_single || second_operation) begin
            count <= count + 8'd1;
          end
        end

        // the last compare reaches the fail bits two cycles after its read
        DRAIN: begin
          quiet_count <= quiet_count + 1'b1;
          if (quiet_count == QUIET_COUNT_BITS'(DRAIN_CYCLES - 1)) begin
            state <= QUIET_AFTER;
            quiet_count <= '0;
            bist_select <= 1'b0;
          end
        end

        QUIET_AFTER: begin
          quiet_count <= quiet_count + 1'b1;
          if (quiet_count == QUIET_COUNT_BITS'(BIST_QUIET_CYCLES - 1)) begin
            state <= RESULT;
          end
        end

        // fail bits settle before done, and done rises before busy falls
        RESULT: begin
          state <= FINISH;
          bist_active <= 1'b0;
          bist_failed <= |fail_sticky;
        end

        FINISH: begin
          state <= IDLE;
          bist_done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the request is taken once the test starts, and held until the ring node withdraws it
  always_ff @(posedge clk) begin
    if (rst || !bist_request) begin
      bist_taken <= 1'b0;
    end else if (state == PENDING && core_idle && idle_seen) begin
      bist_taken <= 1'b1;
    end
  end

  // march address and fail bits
  logic march_clk;

  clock_gate u_gate_march (
    .clk         (clk),
    .enable      (state == SETTLE || state == MARCH || state == DRAIN || rst),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (rst) begin
      bist_address <= 8'd0;
      fail_sticky <= '0;
    end else begin
      if (state == SETTLE && quiet_count == QUIET_COUNT_BITS'(BIST_QUIET_CYCLES - 1)) begin
        fail_sticky <= '0;
      end

      if (state == MARCH) begin
        bist_address <= element_down ? ~count : count;
      end

      if (state == MARCH || state == DRAIN) begin
        fail_sticky <= fail_sticky | bist_mismatch;
      end
    end
  end

  // result held without reset, so the ring never samples it while it changes
  logic fail_clk;

  clock_gate u_gate_fail (
    .clk         (clk),
    .enable      (state == RESULT || rst),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (state == RESULT) begin
      bist_fail <= fail_sticky;
    end
  end

endmodule
