`timescale 1ns / 1ps

module xprop_tb;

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

  // clocks, 0.943 ns and 10 ns
  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always #5.0 ring_clk = ~ring_clk;

  // Each domain's outputs are watched from the fourth edge after its reset port first falls, which covers
  // the two-flop synchronizer and the output register, and from then on to the end of the run.
  bit core_armed;
  bit ring_armed;
  int core_samples;
  int ring_samples;
  int unknown_count;
  int unknown_by_name [string];
  real first_unknown [string];
  bit in_tready_seen;

  initial begin
    wait (rst_n === 1'b0);
    repeat (4) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (ring_rst_n === 1'b0);
    repeat (4) @(posedge ring_clk);
    ring_armed = 1'b1;
  end

  task automatic report_unknown(string name, logic [7:0] value);
    unknown_count++;
    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
      first_unknown[name] = $realtime;
      $error("%s is unknown (%b) at %0.3f ns", name, value, $realtime);
    end
    unknown_by_name[name]++;
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(in_tready)) report_unknown("in_tready", in_tready);
      if ($isunknown(out_tvalid)) report_unknown("out_tvalid", out_tvalid);
      if ($isunknown(out_tlast)) report_unknown("out_tlast", out_tlast);
      if ($isunknown(out_tuser)) report_unknown("out_tuser", out_tuser);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      if (in_tready === 1'b1) in_tready_seen = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", ring_out_valid);
    end
  end

  // ring responses, collected as they leave
  logic [7:0] outgoing [3];
  int         outgoing_count;
  logic [7:0] response [3];
  int         responses;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      outgoing[outgoing_count] = ring_out_data;
      outgoing_count = outgoing_count + 1;
      if (outgoing_count == 3) begin
        if (outgoing[0] === {2'd3, 6'd1}) begin
          response = outgoing;
          responses++;
        end
        outgoing_count = 0;
      end
    end else begin
      outgoing_count = 0;
    end
  end

  // a read, with its data byte left unknown
  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    int earlier;
    earlier = responses;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd2, 6'd1};
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = 'x;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (6) @(negedge ring_clk);
    if (responses != earlier + 1 || response[1] !== address) begin
      $error("no response to the read of register 0x%02x", address);
      value = 'x;
    end else begin
      value = response[2];
    end
  endtask

  // The stream sideband, ring data and scan inputs are unknown throughout. A sink may hold ready either way
  // while out_tvalid is low, and no frame is sent, so out_tready is unknown too. in_tvalid stays low, as a
  // stream source must keep it in reset, and ring_in_valid is unknown only while the ring is in reset.
  logic [7:0] identifier;

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    in_tdata = 'x;
    in_tlast = 1'bx;
    in_tuser = 'x;
    in_tvalid = 1'b0;
    out_tready = 1'bx;
    ring_in_data = 'x;
    ring_in_valid = 1'bx;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both in reset, the ring released first
    repeat (5) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    repeat (60) @(negedge ring_clk);
    if (!in_tready_seen) $error("in_tready never rose after the first reset");
    ring_read(8'h00, identifier);
    if (identifier !== 8'h5a) $error("ID reads 0x%02x", identifier);

    // core reset alone, shorter than a ring clock period
    in_tready_seen = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge ring_clk);
    if (!in_tready_seen) $error("in_tready never rose after the core reset");

    // ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'bx;
    repeat (3) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    ring_read(8'h00, identifier);
    if (identifier !== 8'h5a) $error("ID reads 0x%02x after the ring reset", identifier);
    repeat (10) @(negedge ring_clk);

    $display("core outputs sampled %0d times, ring_out_valid %0d times, %0d unknown", core_samples, ring_samples,
             unknown_count);
    foreach (unknown_by_name[name]) begin
      $display("  %s unknown in %0d samples from %0.3f ns", name, unknown_by_name[name], first_unknown[name]);
    end
    if (unknown_count == 0 && core_samples > 1000 && ring_samples > 100) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("unknown control outputs or too few samples");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
