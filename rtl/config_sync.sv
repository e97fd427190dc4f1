module config_sync
  import retimer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   scan_en,
  input  logic [CONFIG_BITS-1:0] committed_config,
  input  logic                   config_request,
  output logic                   config_acknowledge_ring,
  output logic                   core_config_needed_ring,
  output logic                   core_in_reset_ring,
  input  logic                   bist_start_request,
  output logic                   bist_taken_ring,
  output logic [7:0]             status_flags_ring,
  output logic [9:0]             bist_fail_ring,
  output logic [CONFIG_BITS-1:0] config_next,
  output logic                   config_valid,
  output logic                   bist_request,
  input  logic                   bist_taken,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_failed,
  input  logic [9:0]             bist_fail,
  input  logic                   flag_short_row,
  input  logic                   flag_missing_last,
  input  logic                   flag_bad_beat
);

  // ring reset state, one ring cycle longer than the reset so that it covers the
  // request toggle falling back to zero
  logic ring_reset_state;

  always_ff @(posedge ring_clk) begin
    ring_reset_state <= ring_rst;
  end

  // into the core
  logic ring_in_reset;
  logic request_core;

  synchronizer #(.STAGES(2)) u_ring_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_reset_state),
    .q   (ring_in_reset)
  );

  // three stages, so that a toggle cleared by a ring reset arrives after the reset state
  synchronizer #(.STAGES(3)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (config_request),
    .q   (request_core)
  );

  // the bist request is a level, held by the ring node until the test has started
  synchronizer #(.STAGES(2)) u_bist_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (bist_start_request),
    .q   (bist_request)
  );

  // register set capture
  // After a core reset the toggle is followed without capturing until the synchronizer has refilled, so the
  // reset's own change of the synchronizer is never taken for a set. The set comes again on config_needed.
  logic       request_seen;
  logic       config_needed;
  logic [3:0] settle;
  logic       capture;

  assign capture = request_core != request_seen && settle[3] && !ring_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      config_valid <= 1'b0;
      config_needed <= 1'b1;
      settle <= 4'd0;
    end else begin
      request_seen <= request_core;
      settle <= {settle[2:0], 1'b1};
      if (capture) begin
        config_valid <= 1'b1;
        config_needed <= 1'b0;
      end
    end
  end

  // the ring has not loaded the set within a core period before the core captures it
  capture_settled: assert property (@(posedge clk) disable iff (rst) capture |-> $stable(committed_config));

  logic config_clk;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (capture || rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      config_next <= '0;
    end else if (capture) begin
      config_next <= committed_config;
    end
  end

  // into the ring
  synchronizer #(.STAGES(2)) u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (request_seen),
    .q   (config_acknowledge_ring)
  );

  synchronizer #(.STAGES(2)) u_needed_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (config_needed),
    .q   (core_config_needed_ring)
  );

  synchronizer #(.STAGES(2)) u_taken_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (bist_taken),
    .q   (bist_taken_ring)
  );

  synchronizer #(.STAGES(2)) u_core_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (rst),
    .q   (core_in_reset_ring)
  );

  // status bits 2 to 7
  logic [5:0] status_core;
  logic [5:0] status_ring;

  assign status_core = {flag_bad_beat, flag_missing_last, flag_short_row, bist_failed, bist_done, bist_busy};

  for (genvar i = 0; i < 6; i++) begin : status
    synchronizer #(.STAGES(2)) u_status_sync (
      .clk (ring_clk),
      .rst (ring_rst),
      .d   (status_core[i]),
      .q   (status_ring[i])
    );
  end

  assign status_flags_ring = {status_ring, 2'b00};

  // fail bits are held in the core while done is set
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !status_ring[1]) begin
      bist_fail_ring <= '0;
    end else begin
      bist_fail_ring <= bist_fail;
    end
  end

endmodule
