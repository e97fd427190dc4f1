module egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [63:0] result_data,
  input  logic        result_last,
  input  logic        result_first,
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic        out_tuser,
  output logic        egress_empty
);

  // output and skid registers, the skid filled when the port stalls
  logic        output_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_first;

  logic take;
  logic output_free;
  logic skid_next;

  assign take = result_valid && result_ready;
  assign output_free = !output_valid || out_tready;
  assign skid_next = !output_free && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
      result_ready <= !skid_next;
    end
  end

  // a copy of the skid flag selects the data, so the flag itself drives no wide fan-out
  logic skid_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_select <= 1'b0;
    end else begin
      skid_select <= skid_next;
    end
  end

  // the sideband is reset so that no control output is unknown before the first result
  logic load;

  assign load = output_free && (skid_valid || take);

  // The gate leaves out output_free, since out_tready arrives late from the port, and opens also in a stall.
  logic output_clk;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (skid_valid || take || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      if (skid_select) begin
        out_tdata <= skid_data;
      end else begin
        out_tdata <= result_data;
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_tlast <= 1'b0;
      out_tuser <= 1'b0;
    end else if (load) begin
      if (skid_select) begin
        out_tlast <= skid_last;
        out_tuser <= skid_first;
      end else begin
        out_tlast <= result_last;
        out_tuser <= result_first;
      end
    end
  end

  logic skid_clk;

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (take) begin
      skid_data <= result_data;
      skid_last <= result_last;
      skid_first <= result_first;
    end
  end

  assign egress_empty = !output_valid && !skid_valid;

  // nothing is offered in a cycle with the reset asserted
  assign out_tvalid = output_valid && !rst;

endmodule
