module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // one bit stuck at 0 in the instance named by +stuck_macro
  logic [127:0] stuck_mask = '0;

`ifdef STUCK_BIT
  initial begin
    string target;
    string here;
    here = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target)) begin
      for (int start = 0; start + target.len() <= here.len(); start++) begin
        if (here.substr(start, start + target.len() - 1) == target) begin
          stuck_mask[`STUCK_BIT] = 1'b1;
          $display("%s: bit %0d stuck at 0", here, `STUCK_BIT);
        end
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in & ~stuck_mask;
    end
  end

  // the output is valid only after a read, otherwise it is driven to all ones
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= '1;
    end
  end

endmodule
