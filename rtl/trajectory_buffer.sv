module trajectory_buffer
  import retimer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     survivor_valid,
  output logic [LANES-1:0]     survivor_ready,
  input  logic [LANES-1:0]     survivor_pair,
  input  logic [LANES*8-1:0]   survivor_column,
  input  logic [LANES*128-1:0] survivor_data,
  input  logic                 buffer_read_valid,
  input  logic                 buffer_read_pair,
  input  logic [7:0]           buffer_read_column,
  output logic [127:0]         buffer_read_data,
  input  logic                 bist_select,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_address,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  output logic [3:0]           bist_mismatch
);

  // write grant, registered so that survivor_ready leaves a flop; a granted lane
  // writes in the cycle its valid is high
  logic [LANES-1:0] grant;
  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] masked_request;
  logic [LANES-1:0] next_grant;
  logic [LANES-1:0] grant_and_below;

  assign masked_request = survivor_valid & priority_mask;

  always_comb begin
    next_grant = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (survivor_valid[l]) begin
        next_grant = '0;
        next_grant[l] = 1'b1;
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (masked_request[l]) begin
        next_grant = '0;
        next_grant[l] = 1'b1;
      end
    end
  end

  assign grant_and_below = (next_grant << 1) - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      priority_mask <= '1;
    end else begin
      grant <= next_grant;
      // lanes after the one granted come first next time
      if (|next_grant) begin
        priority_mask <= ~grant_and_below;
      end
    end
  end

  assign survivor_ready = grant;

  // selected write
  logic         write_valid;
  logic         write_pair;
  logic [7:0]   write_column;
  logic [127:0] write_data;

  always_comb begin
    write_valid = 1'b0;
    write_pair = 1'b0;
    write_column = 8'd0;
    write_data = '0;
    for (int l = 0; l < LANES; l++) begin
      write_valid = write_valid | (grant[l] & survivor_valid[l]);
      write_pair = write_pair | (grant[l] & survivor_pair[l]);
      write_column = write_column | ({8{grant[l]}} & survivor_column[l*8 +: 8]);
      write_data = write_data | ({128{grant[l]}} & survivor_data[l*128 +: 128]);
    end
  end

  // macros: pair p low half is macro 2p, high half 2p+1
  logic [3:0]  macro_ce;
  logic [3:0]  macro_we;
  logic [7:0]  macro_address [4];
  logic [63:0] macro_write_data [4];
  logic [63:0] macro_read_data [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (bist_select) begin
        macro_ce[m] = bist_ce;
        macro_we[m] = bist_we;
        macro_address[m] = bist_address;
        macro_write_data[m] = {64{bist_data}};
      end else begin
        // a write and the read never meet on one pair, because the pair of a row is free only after its read
        macro_ce[m] = (write_valid && write_pair == m[1]) || (buffer_read_valid && buffer_read_pair == m[1]);
        macro_we[m] = write_valid && write_pair == m[1];
        macro_address[m] = (write_valid && write_pair == m[1]) ? write_column : buffer_read_column;
        macro_write_data[m] = m[0] ? write_data[127:64] : write_data[63:0];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : macro
    sram_256x64 u_sram (
      .clk         (clk),
      .reset       (rst),
      .test_enable (scan_en),
      .ce          (macro_ce[m]),
      .we          (macro_we[m]),
      .address     (macro_address[m]),
      .write_data  (macro_write_data[m]),
      .read_data   (macro_read_data[m])
    );
  end

  // layer read port
  logic read_pair;

  always_ff @(posedge clk) begin
    if (buffer_read_valid) begin
      read_pair <= buffer_read_pair;
    end
  end

  assign buffer_read_data = read_pair ? {macro_read_data[3], macro_read_data[2]}
                                      : {macro_read_data[1], macro_read_data[0]};

  // bist compare, registered two cycles after the read
  logic compare_pending;
  logic compare_expect;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
      compare_expect <= 1'b0;
      bist_mismatch <= 4'd0;
    end else begin
      compare_pending <= bist_compare;
      compare_expect <= bist_expect;
      for (int m = 0; m < 4; m++) begin
        bist_mismatch[m] <= compare_pending && macro_read_data[m] != {64{compare_expect}};
      end
    end
  end

  // the BIST select may take 12 cycles to reach the macro pins (a multicycle path
  // in the bist mode), so no macro enable may be active within 12 cycles after a change
  for (genvar k = 1; k <= BIST_QUIET_CYCLES; k++) begin : g_quiet
    enable_after_select: assert property (@(posedge clk) disable iff (rst) (macro_ce != '0) |-> bist_select == $past(bist_select, k));
  end

  // a macro is written only by a granted lane or the BIST
  for (genvar m = 0; m < 4; m++) begin : g_write
    write_source: assert property (@(posedge clk) disable iff (rst)
      macro[m].u_sram.ce && macro[m].u_sram.we |-> bist_select || (write_valid && write_pair == m[1]));
  end

endmodule
