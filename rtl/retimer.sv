module retimer
  import retimer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,
  input  logic [2:0]   in_tuser,
  output logic [63:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,
  output logic         out_tuser,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic rst;
  logic ring_rst;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // register ring
  logic [CONFIG_BITS-1:0] committed_config;
  logic                   config_request;
  logic                   config_acknowledge;
  logic                   core_config_needed;
  logic                   core_in_reset;
  logic                   bist_start_request;
  logic                   bist_taken_ring;
  logic [7:0]             status_flags;
  logic [MACROS-1:0]      bist_fail_ring;

  ring_node #(.LANES(LANES)) u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .committed_config   (committed_config),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .core_config_needed (core_config_needed),
    .core_in_reset      (core_in_reset),
    .bist_start_request (bist_start_request),
    .bist_taken         (bist_taken_ring),
    .status_flags       (status_flags),
    .bist_fail          (bist_fail_ring)
  );

  // clock domain crossings
  logic [CONFIG_BITS-1:0] config_next;
  logic                   config_valid;
  logic                   bist_request;
  logic                   bist_taken;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_failed;
  logic [MACROS-1:0]      bist_fail;
  logic                   flag_short_row;
  logic                   flag_missing_last;
  logic                   flag_bad_beat;

  config_sync u_sync (
    .clk                     (clk),
    .rst                     (rst),
    .ring_clk                (ring_clk),
    .ring_rst                (ring_rst),
    .scan_en                 (scan_en),
    .committed_config        (committed_config),
    .config_request          (config_request),
    .config_acknowledge_ring (config_acknowledge),
    .core_config_needed_ring (core_config_needed),
    .core_in_reset_ring      (core_in_reset),
    .bist_start_request      (bist_start_request),
    .bist_taken_ring         (bist_taken_ring),
    .status_flags_ring       (status_flags),
    .bist_fail_ring          (bist_fail_ring),
    .config_next             (config_next),
    .config_valid            (config_valid),
    .bist_request            (bist_request),
    .bist_taken              (bist_taken),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_failed             (bist_failed),
    .bist_fail               (bist_fail),
    .flag_short_row          (flag_short_row),
    .flag_missing_last       (flag_missing_last),
    .flag_bad_beat           (flag_bad_beat)
  );

  // ingest and row control
  logic                   write_valid;
  logic                   write_ready;
  logic [1:0]             write_field;
  logic                   write_bank;
  logic [7:0]             write_address;
  logic [127:0]           write_data;
  logic                   row_start;
  logic [9:0]             row_index;
  logic                   row_pair;
  logic [CONFIG_BITS-1:0] row_config;
  logic [LANES-1:0]       lane_idle;
  logic                   row_ready_valid;
  logic                   row_ready_ready;
  logic                   row_ready_pair;
  logic                   row_ready_first;
  logic [CONFIG_BITS-1:0] row_ready_config;
  logic                   pair_release;
  logic                   pair_release_pair;
  logic                   bist_active;
  logic                   ingest_idle;

  ingest #(.LANES(LANES)) u_ingest (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .in_tdata          (in_tdata),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .config_next       (config_next),
    .config_valid      (config_valid),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_field       (write_field),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .row_start         (row_start),
    .row_index         (row_index),
    .row_pair          (row_pair),
    .row_config        (row_config),
    .lane_idle         (lane_idle),
    .row_ready_valid   (row_ready_valid),
    .row_ready_ready   (row_ready_ready),
    .row_ready_pair    (row_ready_pair),
    .row_ready_first   (row_ready_first),
    .row_ready_config  (row_ready_config),
    .pair_release      (pair_release),
    .pair_release_pair (pair_release_pair),
    .bist_active       (bist_active),
    .ingest_idle       (ingest_idle),
    .flag_short_row    (flag_short_row),
    .flag_missing_last (flag_missing_last),
    .flag_bad_beat     (flag_bad_beat)
  );

  // trajectory lanes
  logic [LANES-1:0]       lane_request_valid;
  logic [LANES*2-1:0]     lane_request_field;
  logic [LANES-1:0]       lane_request_bank;
  logic [LANES*8-1:0]     lane_request_address;
  logic [LANES*2-1:0]     lane_request_record;
  logic [LANES*TAG_BITS-1:0] lane_request_tag;
  logic [LANES*BANKS-1:0] lane_credit_return;
  logic [LANES*2-1:0]     lane_return_valid;
  logic [LANES*64-1:0]    lane_return_record;
  logic [LANES*2*TAG_BITS-1:0] lane_return_tag;
  logic [LANES-1:0]       survivor_valid;
  logic [LANES-1:0]       survivor_ready;
  logic [LANES-1:0]       survivor_pair;
  logic [LANES*8-1:0]     survivor_column;
  logic [LANES*128-1:0]   survivor_data;

  for (genvar l = 0; l < LANES; l++) begin : lane
    trajectory_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .row_start       (row_start),
      .row_index       (row_index),
      .row_pair        (row_pair),
      .row_config      (row_config),
      .lane_idle       (lane_idle[l]),
      .request_valid   (lane_request_valid[l]),
      .request_field   (lane_request_field[l*2 +: 2]),
      .request_bank    (lane_request_bank[l]),
      .request_address (lane_request_address[l*8 +: 8]),
      .request_record  (lane_request_record[l*2 +: 2]),
      .request_tag     (lane_request_tag[l*TAG_BITS +: TAG_BITS]),
      .credit_return   (lane_credit_return[l*BANKS +: BANKS]),
      .return_valid    (lane_return_valid[l*2 +: 2]),
      .return_record   (lane_return_record[l*64 +: 64]),
      .return_tag      (lane_return_tag[l*2*TAG_BITS +: 2*TAG_BITS]),
      .survivor_valid  (survivor_valid[l]),
      .survivor_ready  (survivor_ready[l]),
      .survivor_pair   (survivor_pair[l]),
      .survivor_column (survivor_column[l*8 +: 8]),
      .survivor_data   (survivor_data[l*128 +: 128])
    );
  end

  // lookup network
  logic [BANKS*LANES-1:0]    bank_request_valid;
  logic [LANES*8-1:0]        bank_request_address;
  logic [LANES*2-1:0]        bank_request_record;
  logic [LANES*TAG_BITS-1:0] bank_request_tag;
  logic [BANKS*LANES-1:0]    bank_request_taken;
  logic [BANKS-1:0]          bank_write_valid;
  logic [BANKS-1:0]          bank_write_ready;
  logic [7:0]                bank_write_address;
  logic [127:0]              bank_write_data;
  logic [BANKS-1:0]          bank_read_valid;
  logic [BANKS*3-1:0]        bank_read_lane;
  logic [BANKS*TAG_BITS-1:0] bank_read_tag;
  logic [BANKS*32-1:0]       bank_read_record;
  logic [BANKS-1:0]          bank_read_accept;

  crossbar #(.LANES(LANES)) u_crossbar (
    .clk                  (clk),
    .rst                  (rst),
    .lane_request_valid   (lane_request_valid),
    .lane_request_field   (lane_request_field),
    .lane_request_bank    (lane_request_bank),
    .lane_request_address (lane_request_address),
    .lane_request_record  (lane_request_record),
    .lane_request_tag     (lane_request_tag),
    .lane_credit_return   (lane_credit_return),
    .lane_return_valid    (lane_return_valid),
    .lane_return_record   (lane_return_record),
    .lane_return_tag      (lane_return_tag),
    .write_valid          (write_valid),
    .write_ready          (write_ready),
    .write_field          (write_field),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_data           (write_data),
    .bank_request_valid   (bank_request_valid),
    .bank_request_address (bank_request_address),
    .bank_request_record  (bank_request_record),
    .bank_request_tag     (bank_request_tag),
    .bank_request_taken   (bank_request_taken),
    .bank_write_valid     (bank_write_valid),
    .bank_write_ready     (bank_write_ready),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data),
    .bank_read_valid      (bank_read_valid),
    .bank_read_lane       (bank_read_lane),
    .bank_read_tag        (bank_read_tag),
    .bank_read_record     (bank_read_record),
    .bank_read_accept     (bank_read_accept)
  );

  // memory bist
  logic              bist_select;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_address;
  logic              bist_data;
  logic              bist_compare;
  logic              bist_expect;
  logic [MACROS-1:0] bist_mismatch;

  // field banks, bank b = 2 field + bank, which is also its bist macro number
  for (genvar b = 0; b < BANKS; b++) begin : bank
    field_bank #(.LANES(LANES)) u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .request_valid   (bank_request_valid[b*LANES +: LANES]),
      .request_address (bank_request_address),
      .request_record  (bank_request_record),
      .request_tag     (bank_request_tag),
      .request_taken   (bank_request_taken[b*LANES +: LANES]),
      .write_valid     (bank_write_valid[b]),
      .write_ready     (bank_write_ready[b]),
      .write_address   (bank_write_address),
      .write_data      (bank_write_data),
      .read_valid      (bank_read_valid[b]),
      .read_lane       (bank_read_lane[b*3 +: 3]),
      .read_tag        (bank_read_tag[b*TAG_BITS +: TAG_BITS]),
      .read_record     (bank_read_record[b*32 +: 32]),
      .read_accept     (bank_read_accept[b]),
      .bist_select     (bist_select),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_address    (bist_address),
      .bist_data       (bist_data),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .bist_mismatch   (bist_mismatch[b])
    );
  end

  // trajectory buffer and layer unit
  logic         buffer_read_valid;
  logic         buffer_read_pair;
  logic [7:0]   buffer_read_column;
  logic [127:0] buffer_read_data;

  trajectory_buffer #(.LANES(LANES)) u_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .survivor_valid     (survivor_valid),
    .survivor_ready     (survivor_ready),
    .survivor_pair      (survivor_pair),
    .survivor_column    (survivor_column),
    .survivor_data      (survivor_data),
    .buffer_read_valid  (buffer_read_valid),
    .buffer_read_pair   (buffer_read_pair),
    .buffer_read_column (buffer_read_column),
    .buffer_read_data   (buffer_read_data),
    .bist_select        (bist_select),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch[BANKS +: 4])
  );

  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic        result_last;
  logic        result_first;

  layer_unit u_layer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .row_ready_valid    (row_ready_valid),
    .row_ready_ready    (row_ready_ready),
    .row_ready_pair     (row_ready_pair),
    .row_ready_first    (row_ready_first),
    .row_ready_config   (row_ready_config),
    .buffer_read_valid  (buffer_read_valid),
    .buffer_read_pair   (buffer_read_pair),
    .buffer_read_column (buffer_read_column),
    .buffer_read_data   (buffer_read_data),
    .pair_release       (pair_release),
    .pair_release_pair  (pair_release_pair),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .result_last        (result_last),
    .result_first       (result_first)
  );

  // output stream
  logic egress_empty;

  egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_first (result_first),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .egress_empty (egress_empty)
  );

  memory_bist u_bist (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bist_request  (bist_request),
    .bist_taken    (bist_taken),
    .core_idle     (ingest_idle && egress_empty),
    .bist_active   (bist_active),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_failed   (bist_failed),
    .bist_fail     (bist_fail)
  );

endmodule
