`timescale 1ns / 1ps

module bist_tb;

  localparam int MACROS = 10;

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

  int failures;

  task automatic fail(string message);
    failures++;
    $error("%s", message);
  endtask

  task automatic ring_access(input logic [1:0] command, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] value);
    int earlier;
    earlier = responses;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {command, 6'd1};
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    repeat (6) @(negedge ring_clk);
    if (responses != earlier + 1 || response[1] !== address) begin
      fail($sformatf("no response from register 0x%02x", address));
      value = 'x;
    end else begin
      value = response[2];
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_access(2'd2, address, 8'd0, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    ring_access(2'd1, address, data, value);
  endtask

  // the macro expected to fail, or none
  string expected_name;
  int    expected_macro = -1;
  logic [MACROS-1:0] expected_fail;

  logic [7:0] status;
  logic [7:0] fail_low;
  logic [7:0] fail_high;
  logic [MACROS-1:0] fail_bits;
  int polls;

  initial begin
    if ($value$plusargs("expect_fail=%s", expected_name)) begin
      // numbers as the Interface gives them: field banks 0 to 5, then the trajectory buffer macros 6 to 9
      if (expected_name.substr(0, 4) == "bank[") begin
        expected_macro = expected_name.substr(5, 5).atoi();
      end else if (expected_name.substr(0, 14) == "u_buffer.macro[") begin
        expected_macro = 6 + expected_name.substr(15, 15).atoi();
      end else begin
        $fatal(1, "expect_fail names no macro instance: %s", expected_name);
      end
    end
    expected_fail = expected_macro < 0 ? '0 : MACROS'(1) << expected_macro;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_tdata = '0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tuser = '0;
    out_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;

    // a start is dropped while the core waits for its register set
    polls = 0;
    do begin
      repeat (10) @(negedge ring_clk);
      ring_read(8'h10, status);
      polls++;
    end while (status[1:0] !== 2'b00 && polls < 50);
    if (status[1:0] !== 2'b00) fail($sformatf("the core never held its register set, STATUS 0x%02x", status));

    ring_write(8'h01, 8'h02);
    $display("BIST started at %0.1f ns", $realtime);

    polls = 0;
    do begin
      repeat (20) @(negedge ring_clk);
      ring_read(8'h10, status);
      polls++;
    end while (status[3] !== 1'b1 && polls < 100);
    $display("STATUS 0x%02x at %0.1f ns", status, $realtime);

    ring_read(8'h11, fail_low);
    ring_read(8'h12, fail_high);
    fail_bits = {fail_high[1:0], fail_low};
    $display("BIST_FAIL_LOW 0x%02x, BIST_FAIL_HIGH 0x%02x", fail_low, fail_high);

    if (status[3] !== 1'b1) fail("BIST done never set");
    if (status[2] !== 1'b0) fail("BIST still pending or running after done");
    if (status[4] !== (expected_macro >= 0)) begin
      fail($sformatf("BIST failed bit is %b, expected %b", status[4], expected_macro >= 0));
    end
    if (fail_bits !== expected_fail) begin
      fail($sformatf("fail bits %b, expected %b (%s)", fail_bits, expected_fail,
                     expected_macro < 0 ? "none" : expected_name));
    end

    if (failures == 0) begin
      $display("BIST CHECK PASS: %s", expected_macro < 0 ? "passed" : $sformatf("failed on macro %0d", expected_macro));
    end else begin
      $display("BIST CHECK FAIL");
    end
    $finish;
  end

  initial begin
    #40000;
    $display("BIST CHECK FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
