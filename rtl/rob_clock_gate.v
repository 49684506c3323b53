module rob_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  test_enable,
  output gated_clk
);

  // reset opens the gate, so gated registers see edges while in reset
  wire open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
