module credit_select (
  input  logic       clk,
  input  logic       rst,
  input  logic [5:0] credit,
  input  logic [1:0] field,
  input  logic       bank,
  input  logic       hold,
  output logic       ready
);

  logic held;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (!hold) begin
      held <= credit[{field, bank}];
    end
  end

  assign ready = held;

endmodule
