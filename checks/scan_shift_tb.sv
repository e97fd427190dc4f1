`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int SHIFT_CYCLES = longest() + PATTERN_BITS;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic [127:0] in_tdata;
  logic         in_tvalid;
  logic         in_tready;
  logic         in_tlast;
  logic [2:0]   in_tuser;
  logic [63:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tready;
  logic         out_tlast;
  logic         out_tuser;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  retimer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // shift clocks, both 10 ns
  always #(HALF_PERIOD) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // the functional inputs are unknown, so that no shift path may depend on them
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    in_tdata = 'x;
    in_tvalid = 1'bx;
    in_tlast = 1'bx;
    in_tuser = 'x;
    out_tready = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
  end

  bit sent [CHAINS][SHIFT_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int seed = 1;

  // Bit k enters at rising edge k and leaves after the chain's length in edges. Each register passes its
  // complement on QN, so a chain of odd length returns the pattern inverted.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - CHAIN_LENGTH[chain] + 1;
        if (entered >= 0 && entered < PATTERN_BITS) begin
          expected = sent[chain][entered] ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = entered;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d registers, %s, %0d bits compared, %0d mismatches%s", chain,
               CHAIN_ON_RING[chain] ? "ring_clk" : "clk", CHAIN_LENGTH[chain],
               CHAIN_LENGTH[chain][0] ? "inverting" : "not inverting", compared[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(", first at pattern bit %0d", first_mismatch[chain]));
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        $error("chain %0d does not return its pattern", chain);
      end
    end
    if (mismatches.sum() == 0 && compared.sum() == CHAINS * PATTERN_BITS) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  initial begin
    #(2.0 * HALF_PERIOD * (SHIFT_CYCLES + 100));
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
