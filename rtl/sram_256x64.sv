module sram_256x64 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic gated_clk;

  // open during reset so that the macro sees the reset cycles
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce | reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
