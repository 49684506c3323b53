module rob_reset_sync (
  input  clk,
  input  reset_n_pin,
  input  test_mode,
  output reset_n
);

  wire synced;

  rob_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n_pin),
    .data_out (synced)
  );

  // test mode takes the reset straight from the pin, so the tester controls it
  assign reset_n = test_mode ? reset_n_pin : synced;

endmodule
