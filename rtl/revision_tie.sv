module revision_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // both levels are kept, and the unused one waits for a metal change
  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
