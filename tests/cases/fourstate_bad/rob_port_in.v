module rob_port_in (
  input         clk,
  input         reset,
  input         port_reset,
  input         hold,
  input         cpl_valid,
  output        cpl_ready,
  input  [79:0] cpl_data,
  output        head_valid,
  output [1:0]  head_slice,
  output [76:0] head_entry,
  input         head_taken,
  output        parity_error
);

  reg accept;
  reg parity_event;

  wire        skid_reset;
  wire        skid_in_valid;
  wire        skid_in_ready;
  wire [79:0] skid_in_data;
  wire        skid_out_valid;
  wire        skid_out_ready;
  wire [79:0] skid_out_data;
  wire        head_bad;
  wire        spare_next;

  assign skid_reset = reset | hold;

  // parity is checked on the way in, and bit 79 then holds the error flag
  assign skid_in_data = {^cpl_data, cpl_data[78:0]};
  assign skid_in_valid = cpl_valid & accept;

  rob_skid #(
    .WIDTH (80)
  ) u_skid (
    .clk       (clk),
    .reset     (skid_reset),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_data),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (skid_out_data)
  );

  // a bad head is dropped without a request
  assign head_bad = skid_out_data[79];
  assign skid_out_ready = head_taken | head_bad;
  assign head_valid = skid_out_valid & !head_bad;
  assign head_slice = skid_out_data[71:70];
  assign head_entry = {skid_out_data[78:72], skid_out_data[69:0]};

  // spare entry after this edge
  assign spare_next = skid_out_valid & !skid_out_ready & (!skid_in_ready | skid_in_valid);

  // test case: the ready flop has lost its reset, so cpl_ready rises while
  // the port is still in reset
  always @(posedge clk)
    accept <= !hold & !spare_next;

  always @(posedge clk) begin
    if (reset)
      parity_event <= 1'b0;
    else
      parity_event <= skid_out_valid & head_bad & !hold;
  end

  assign cpl_ready = accept;
  assign parity_error = parity_event;

endmodule
