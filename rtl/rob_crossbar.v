module rob_crossbar (
  input          clk,
  input          reset,
  input          hold,
  input  [7:0]   head_valid,
  input  [15:0]  head_slice,
  input  [615:0] head_entry,
  output [7:0]   head_taken,
  output [3:0]   slice_valid,
  input  [3:0]   slice_ready,
  output [307:0] slice_entry
);

  wire        skid_reset;
  wire [31:0] grant_all;

  assign skid_reset = reset | hold;

  genvar slice;
  genvar port;

  // one arbiter and one skid register per slice
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : lane
      wire [7:0]  request;
      wire [7:0]  grant;
      wire [76:0] selected [0:8];
      wire        skid_in_valid;
      wire        skid_in_ready;

      for (port = 0; port < 8; port = port + 1) begin : target
        assign request[port] = head_valid[port] & (head_slice[2*port +: 2] == slice) & skid_in_ready;
        assign selected[port + 1] = selected[port] | (head_entry[77*port +: 77] & {77{grant[port]}});
      end

      assign selected[0] = 77'd0;

      rob_rr_arbiter #(
        .WIDTH (8)
      ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (request),
        .advance (skid_in_valid),
        .grant   (grant)
      );

      assign skid_in_valid = |grant;
      assign grant_all[8*slice +: 8] = grant;

      rob_skid #(
        .WIDTH (77)
      ) u_skid (
        .clk       (clk),
        .reset     (skid_reset),
        .in_valid  (skid_in_valid),
        .in_ready  (skid_in_ready),
        .in_data   (selected[8]),
        .out_valid (slice_valid[slice]),
        .out_ready (slice_ready[slice]),
        .out_data  (slice_entry[77*slice +: 77])
      );
    end
  endgenerate

  // each head asks one slice, so at most one grant per port
  generate
    for (port = 0; port < 8; port = port + 1) begin : taken
      assign head_taken[port] = grant_all[port] | grant_all[8 + port] | grant_all[16 + port] | grant_all[24 + port];
    end
  endgenerate

endmodule
