module crossbar
  import retimer_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [LANES-1:0]          lane_request_valid,
  input  logic [LANES*2-1:0]        lane_request_field,
  input  logic [LANES-1:0]          lane_request_bank,
  input  logic [LANES*8-1:0]        lane_request_address,
  input  logic [LANES*2-1:0]        lane_request_record,
  input  logic [LANES*TAG_BITS-1:0] lane_request_tag,
  output logic [LANES*BANKS-1:0]    lane_credit_return,
  output logic [LANES*2-1:0]        lane_return_valid,
  output logic [LANES*64-1:0]       lane_return_record,
  output logic [LANES*8-1:0]        lane_return_tag,
  input  logic                      write_valid,
  output logic                      write_ready,
  input  logic [1:0]                write_field,
  input  logic                      write_bank,
  input  logic [7:0]                write_address,
  input  logic [127:0]              write_data,
  output logic [BANKS*LANES-1:0]    bank_request_valid,
  output logic [LANES*8-1:0]        bank_request_address,
  output logic [LANES*2-1:0]        bank_request_record,
  output logic [LANES*TAG_BITS-1:0] bank_request_tag,
  input  logic [BANKS*LANES-1:0]    bank_request_taken,
  output logic [BANKS-1:0]          bank_write_valid,
  input  logic [BANKS-1:0]          bank_write_ready,
  output logic [7:0]                bank_write_address,
  output logic [127:0]              bank_write_data,
  input  logic [BANKS-1:0]          bank_read_valid,
  input  logic [BANKS*3-1:0]        bank_read_lane,
  input  logic [BANKS*TAG_BITS-1:0] bank_read_tag,
  input  logic [BANKS*32-1:0]       bank_read_record,
  output logic [BANKS-1:0]          bank_read_accept
);

  // request decode, address fields go to every bank
  for (genvar b = 0; b < BANKS; b++) begin : g_request
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_request_valid[b*LANES + l] = lane_request_valid[l]
                                               && ({lane_request_field[l*2 +: 2], lane_request_bank[l]} == 3'(b));
    end
  end

  assign bank_request_address = lane_request_address;
  assign bank_request_record = lane_request_record;
  assign bank_request_tag = lane_request_tag;

  // credits
  for (genvar l = 0; l < LANES; l++) begin : g_credit
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lane_credit_return[l*BANKS + b] = bank_request_taken[b*LANES + l];
    end
  end

  // ingest writes
  logic [BANKS-1:0] write_target;

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign write_target[b] = {write_field, write_bank} == 3'(b);
    assign bank_write_valid[b] = write_valid && write_target[b];
  end

  assign write_ready = (write_target & bank_write_ready) != '0;
  assign bank_write_address = write_address;
  assign bank_write_data = write_data;

  // returns, two a lane, banks in round robin from the lane's pointer
  logic [BANKS-1:0] lane_grant [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_return
    logic [BANKS-1:0]    wanted;
    logic [BANKS-1:0]    pointer_mask;
    logic [BANKS-1:0]    first_bank;
    logic [BANKS-1:0]    second_bank;
    logic [BANKS-1:0]    last_bank;
    logic [31:0]         record [2];
    logic [TAG_BITS-1:0] tag [2];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [BANKS-1:0] below;
      logic [BANKS-1:0] ahead;
      logic [BANKS-1:0] rivals;
      logic             single_rival;

      // the pointer mask holds the banks at or above the pointer, which come first
      assign below = BANKS'((1 << b) - 1);
      assign ahead = pointer_mask[b] ? (pointer_mask & below) : (pointer_mask | below);
      assign wanted[b] = bank_read_valid[b] && (bank_read_lane[b*3 +: 3] == 3'(l));
      assign rivals = wanted & ahead;
      assign single_rival = (rivals != '0) && ((rivals & (rivals - BANKS'(1))) == '0);
      assign first_bank[b] = wanted[b] && (rivals == '0);
      assign second_bank[b] = wanted[b] && single_rival;
    end

    assign lane_grant[l] = first_bank | second_bank;
    assign last_bank = (second_bank != '0) ? second_bank : first_bank;

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer_mask <= '1;
      end else if (first_bank != '0) begin
        pointer_mask <= ~((last_bank << 1) - BANKS'(1));
      end
    end

    always_comb begin
      record[0] = '0;
      record[1] = '0;
      tag[0] = '0;
      tag[1] = '0;
      for (int b = 0; b < BANKS; b++) begin
        record[0] |= first_bank[b] ? bank_read_record[b*32 +: 32] : 32'd0;
        record[1] |= second_bank[b] ? bank_read_record[b*32 +: 32] : 32'd0;
        tag[0] |= first_bank[b] ? bank_read_tag[b*TAG_BITS +: TAG_BITS] : '0;
        tag[1] |= second_bank[b] ? bank_read_tag[b*TAG_BITS +: TAG_BITS] : '0;
      end
    end

    assign lane_return_valid[l*2 +: 2] = {second_bank != '0, first_bank != '0};
    assign lane_return_record[l*64 +: 64] = {record[1], record[0]};
    assign lane_return_tag[l*8 +: 8] = {tag[1], tag[0]};
  end

  always_comb begin
    bank_read_accept = '0;
    for (int l = 0; l < LANES; l++) begin
      bank_read_accept |= lane_grant[l];
    end
  end

endmodule
