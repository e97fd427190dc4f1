module egress (
  input  logic        clk,
  input  logic        rst,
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

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_select) begin
        out_tdata <= skid_data;
        out_tlast <= skid_last;
        out_tuser <= skid_first;
      end else begin
        out_tdata <= result_data;
        out_tlast <= result_last;
        out_tuser <= result_first;
      end
    end
  end

  always_ff @(posedge clk) begin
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
