module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // scan controls the reset directly in test mode
  assign rst = test_mode ? !rst_n : !stage[1];

endmodule
