// Constant bit driven by a tie cell of its own.
module tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Kept although its value is known, because a metal-only change flips the bit by moving the net to
  // the other output.
  (* keep *)
  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule
