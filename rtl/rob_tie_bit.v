module rob_tie_bit #(
  parameter VALUE = 1'b0
) (
  output value
);

  // a kept cell of its own, so that a metal-only change can move the bit to a spare tie
  generate
    if (VALUE) begin : g_high
      (* keep *)
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value)
      );
    end else begin : g_low
      (* keep *)
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value)
      );
    end
  endgenerate

endmodule
