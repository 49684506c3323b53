module rob_egress_out (
  input         clk,
  input         reset,
  input         port_reset,
  input         hold,
  input         in_valid,
  output        in_ready,
  input  [63:0] in_desc,
  output        eg_valid,
  input         eg_ready,
  output [63:0] eg_data,
  output        transfer
);

  reg transfer_event;

  wire skid_reset;

  // the output flops take their reset one stage early, so eg_valid is
  // already low on the edge at which the logic behind it enters reset
  assign skid_reset = port_reset | hold;

  // the live eg_ready reaches only the output select and the spare load
  rob_skid #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .reset     (skid_reset),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_desc),
    .out_valid (eg_valid),
    .out_ready (eg_ready),
    .out_data  (eg_data)
  );

  always @(posedge clk) begin
    if (reset)
      transfer_event <= 1'b0;
    else
      transfer_event <= eg_valid & eg_ready;
  end

  assign transfer = transfer_event;

endmodule
