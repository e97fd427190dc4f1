module ring_node
  import retimer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   scan_en,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,
  output logic [CONFIG_BITS-1:0] committed_config,
  output logic                   config_request,
  input  logic                   config_acknowledge,
  input  logic                   core_config_needed,
  input  logic                   core_in_reset,
  output logic                   bist_start_request,
  input  logic                   bist_taken,
  input  logic [7:0]             status_flags,
  input  logic [9:0]             bist_fail
);

  localparam logic [5:0] NODE_ADDRESS = 6'd1;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h02;
  localparam logic [7:0] ADDRESS_MARGIN = 8'h03;
  localparam logic [7:0] ADDRESS_HEIGHT_LOW = 8'h04;
  localparam logic [7:0] ADDRESS_HEIGHT_HIGH = 8'h05;
  localparam logic [7:0] ADDRESS_PHASE = 8'h06;
  localparam logic [7:0] ADDRESS_COST_LIMIT = 8'h07;
  localparam logic [7:0] ADDRESS_CONF_LIMIT = 8'h08;
  localparam logic [7:0] ADDRESS_LAYER_CONTROL = 8'h09;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_BIST_FAIL_LOW = 8'h11;
  localparam logic [7:0] ADDRESS_BIST_FAIL_HIGH = 8'h12;
  localparam logic [7:0] ADDRESS_LANES = 8'h13;
  localparam logic [7:0] ADDRESS_REVISION = 8'h14;

  localparam logic [7:0] BLOCK_ID = 8'h5A;
  localparam logic [7:0] BLOCK_REVISION = 8'h20;
  localparam logic [7:0] RESET_WIDTH = 8'd239;
  localparam logic [5:0] RESET_MARGIN = 6'h08;
  localparam logic [7:0] RESET_HEIGHT_LOW = 8'h1C;
  localparam logic [1:0] RESET_HEIGHT_HIGH = 2'h2;
  localparam logic [5:0] RESET_PHASE = 6'h20;
  localparam logic [7:0] RESET_COST_LIMIT = 8'h20;
  localparam logic [7:0] RESET_CONF_LIMIT = 8'h40;

  // input register and byte position
  logic       in_valid;
  logic [7:0] in_data;
  logic [1:0] in_position;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      in_position <= 2'd0;
    end else begin
      in_valid <= ring_in_valid;
      if (in_valid && in_position != 2'd2) begin
        in_position <= in_position + 2'd1;
      end else begin
        in_position <= 2'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // packet header
  logic       first_byte;
  logic       addressed_here;
  logic       packet_ours;
  logic       packet_write;
  logic [7:0] register_address;

  assign first_byte = in_valid && in_position == 2'd0;
  assign addressed_here = (in_data[7:6] == COMMAND_WRITE || in_data[7:6] == COMMAND_READ)
                          && in_data[5:0] == NODE_ADDRESS;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_ours <= 1'b0;
      packet_write <= 1'b0;
    end else if (first_byte) begin
      packet_ours <= addressed_here;
      packet_write <= in_data[7:6] == COMMAND_WRITE;
    end
  end

  // register address on the second byte
  logic address_clk;

  clock_gate u_gate_address (
    .clk         (ring_clk),
    .enable      ((in_valid && in_position == 2'd1) || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (ring_rst) begin
      register_address <= 8'd0;
    end else if (in_valid && in_position == 2'd1) begin
      register_address <= in_data;
    end
  end

  // access on the third byte
  logic access;
  logic write_access;

  assign access = in_valid && in_position == 2'd2 && packet_ours;
  assign write_access = access && packet_write;

  // shadow registers
  logic [7:0] width;
  logic [5:0] margin;
  logic [7:0] height_low;
  logic [1:0] height_high;
  logic [5:0] phase;
  logic [7:0] cost_limit;
  logic [7:0] conf_limit;
  logic       ignore_past_flags;
  logic       shadow_clk;

  clock_gate u_gate_shadow (
    .clk         (ring_clk),
    .enable      (write_access || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      width <= RESET_WIDTH;
      margin <= RESET_MARGIN;
      height_low <= RESET_HEIGHT_LOW;
      height_high <= RESET_HEIGHT_HIGH;
      phase <= RESET_PHASE;
      cost_limit <= RESET_COST_LIMIT;
      conf_limit <= RESET_CONF_LIMIT;
      ignore_past_flags <= 1'b0;
    end else if (write_access) begin
      case (register_address)
        ADDRESS_WIDTH: width <= in_data;
        ADDRESS_MARGIN: margin <= in_data[5:0];
        ADDRESS_HEIGHT_LOW: height_low <= in_data;
        ADDRESS_HEIGHT_HIGH: height_high <= in_data[1:0];
        ADDRESS_PHASE: phase <= in_data[5:0];
        ADDRESS_COST_LIMIT: cost_limit <= in_data;
        ADDRESS_CONF_LIMIT: conf_limit <= in_data;
        ADDRESS_LAYER_CONTROL: ignore_past_flags <= in_data[0];
        default: ;
      endcase
    end
  end

  logic [CONFIG_BITS-1:0] shadow_config;

  always_comb begin
    shadow_config = '0;
    shadow_config[CFG_WIDTH_M1 +: 8] = width;
    shadow_config[CFG_MARGIN +: 4] = margin[3:0];
    shadow_config[CFG_LEFT_EDGE] = margin[4];
    shadow_config[CFG_RIGHT_EDGE] = margin[5];
    shadow_config[CFG_HEIGHT +: 10] = {height_high, height_low};
    shadow_config[CFG_PHASE +: 6] = phase;
    shadow_config[CFG_COST_LIMIT +: 8] = cost_limit;
    shadow_config[CFG_CONF_LIMIT +: 8] = conf_limit;
    shadow_config[CFG_IGNORE_PAST_FLAGS] = ignore_past_flags;
  end

  // stored width W + 2M must fit the 256 columns of the band
  logic [8:0] stored_width_m1;
  logic       shadow_acceptable;

  assign stored_width_m1 = {1'b0, width} + {4'd0, margin[3:0], 1'b0};
  assign shadow_acceptable = !stored_width_m1[8] && {height_high, height_low} != 10'd0;

  // control writes
  logic commit_write;
  logic bist_write;

  assign commit_write = write_access && register_address == ADDRESS_CONTROL && in_data[0];
  assign bist_write = write_access && register_address == ADDRESS_CONTROL && in_data[1];

  // committed set and request toggle
  logic commit_queued;
  logic flip_pending;
  logic commit_refused;
  logic in_transit;

  assign in_transit = flip_pending || config_request != config_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_queued <= 1'b0;
      flip_pending <= 1'b0;
      commit_refused <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_queued <= 1'b1;
      end

      if (commit_queued && !in_transit) begin
        commit_queued <= 1'b0;
        if (shadow_acceptable) begin
          commit_refused <= 1'b0;
          flip_pending <= 1'b1;
        end else begin
          commit_refused <= 1'b1;
        end
      end else if (core_config_needed && !in_transit) begin
        flip_pending <= 1'b1;
      end

      // the toggle moves one cycle after the set, so the core samples a settled set
      if (flip_pending) begin
        flip_pending <= 1'b0;
        config_request <= !config_request;
      end
    end
  end

  logic committed_clk;

  clock_gate u_gate_committed (
    .clk         (ring_clk),
    .enable      (commit_queued || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (ring_rst) begin
      committed_config <= {1'b0, RESET_CONF_LIMIT, RESET_COST_LIMIT, RESET_PHASE, RESET_HEIGHT_HIGH,
                           RESET_HEIGHT_LOW, RESET_MARGIN, RESET_WIDTH};
    end else if (commit_queued && !in_transit) begin
      if (shadow_acceptable) begin
        committed_config <= shadow_config;
      end
    end
  end

  // bist request
  // The request is held, through core resets, until the core has started the test, and a write while it is held
  // joins it. A write while the acknowledgement is still high is kept and requested once it falls, since a core
  // reset may already have cut the test that was acknowledged.
  logic bist_write_kept;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      bist_start_request <= 1'b0;
      bist_write_kept <= 1'b0;
    end else if (bist_taken) begin
      bist_start_request <= 1'b0;
      bist_write_kept <= bist_write_kept || bist_write;
    end else begin
      bist_start_request <= bist_start_request || bist_write || bist_write_kept;
      bist_write_kept <= 1'b0;
    end
  end

  // revision code
  // Each bit is taken from a tie cell that stands beside one of the other level, so that a change of
  // metal and vias alone can set a new revision.
  logic [7:0] revision;

  for (genvar i = 0; i < 8; i++) begin : revision_bit
    revision_tie #(.VALUE(BLOCK_REVISION[i])) u_tie (
      .value (revision[i])
    );
  end

  // register read
  logic [7:0] status;
  logic [7:0] read_value;
  logic [7:0] written_value;
  logic [7:0] response_value;

  assign status = {status_flags[7:3], status_flags[2] || bist_start_request || bist_write_kept,
                   in_transit || commit_queued, core_in_reset};

  always_comb begin
    case (register_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_WIDTH: read_value = width;
      ADDRESS_MARGIN: read_value = {2'd0, margin};
      ADDRESS_HEIGHT_LOW: read_value = height_low;
      ADDRESS_HEIGHT_HIGH: read_value = {6'd0, height_high};
      ADDRESS_PHASE: read_value = {2'd0, phase};
      ADDRESS_COST_LIMIT: read_value = cost_limit;
      ADDRESS_CONF_LIMIT: read_value = conf_limit;
      ADDRESS_STATUS: read_value = status;
      ADDRESS_BIST_FAIL_LOW: read_value = bist_fail[7:0];
      ADDRESS_BIST_FAIL_HIGH: read_value = {commit_refused, 5'd0, bist_fail[9:8]};
      ADDRESS_LAYER_CONTROL: read_value = {7'd0, ignore_past_flags};
      ADDRESS_LANES: read_value = 8'(LANES);
      ADDRESS_REVISION: read_value = revision;
      default: read_value = 8'd0;
    endcase
  end

  always_comb begin
    case (register_address)
      ADDRESS_WIDTH: written_value = in_data;
      ADDRESS_MARGIN: written_value = {2'd0, in_data[5:0]};
      ADDRESS_HEIGHT_LOW: written_value = in_data;
      ADDRESS_HEIGHT_HIGH: written_value = {6'd0, in_data[1:0]};
      ADDRESS_PHASE: written_value = {2'd0, in_data[5:0]};
      ADDRESS_COST_LIMIT: written_value = in_data;
      ADDRESS_CONF_LIMIT: written_value = in_data;
      ADDRESS_LAYER_CONTROL: written_value = {7'd0, in_data[0]};
      default: written_value = read_value;
    endcase
  end

  assign response_value = packet_write ? written_value : read_value;

  // output register, two cycles behind the input port
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // nothing leaves in a cycle with the reset asserted
  assign ring_out_valid = out_valid && !ring_rst;

  always_ff @(posedge ring_clk) begin
    if (first_byte && addressed_here) begin
      ring_out_data <= {COMMAND_RESPONSE, in_data[5:0]};
    end else if (access) begin
      ring_out_data <= response_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
