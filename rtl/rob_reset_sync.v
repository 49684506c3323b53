module rob_reset_sync (
  input  clk,
  input  reset_n_pin,
  output reset_n
);

  rob_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n_pin),
    .data_out (reset_n)
  );

endmodule
