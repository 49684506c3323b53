module rob_merge (
  input          clk,
  input          reset,
  input          hold,
  input  [1:0]   slice_valid,
  output [1:0]   slice_ready,
  input  [127:0] slice_desc,
  input  [9:0]   fifo_level,
  output         merge_valid,
  output [63:0]  merge_desc
);

  localparam [10:0] CAPACITY = 11'd512;

  reg [1:0]  ready;
  reg        single_turn;
  reg [1:0]  spare_valid;
  reg [63:0] spare_desc0;
  reg [63:0] spare_desc1;

  wire [1:0]  arrive;
  wire [1:0]  candidate;
  wire [1:0]  grant;
  wire [1:0]  spare_next;
  wire [63:0] candidate_desc0;
  wire [63:0] candidate_desc1;
  wire [10:0] occupancy;
  wire        room_both;
  wire        room_one;
  wire        single_one;
  wire [1:0]  ready_next;

  // a slice's offer or the one parked from an earlier cycle
  assign arrive = slice_valid & ready;
  assign candidate = spare_valid | arrive;
  assign candidate_desc0 = spare_valid[0] ? spare_desc0 : slice_desc[63:0];
  assign candidate_desc1 = spare_valid[1] ? spare_desc1 : slice_desc[127:64];

  rob_rr_arbiter #(
    .WIDTH (2)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (candidate),
    .advance (merge_valid),
    .grant   (grant)
  );

  assign merge_valid = |candidate;
  assign merge_desc = grant[1] ? candidate_desc1 : candidate_desc0;

  // the loser is parked
  assign spare_next = candidate & ~grant;

  always @(posedge clk) begin
    if (reset | hold)
      spare_valid <= 2'b00;
    else
      spare_valid <= spare_next;
  end

  always @(posedge clk) begin
    if (arrive[0] & !grant[0])
      spare_desc0 <= slice_desc[63:0];
    if (arrive[1] & !grant[1])
      spare_desc1 <= slice_desc[127:64];
  end

  // space check, taking this cycle's arrivals but not this cycle's
  // departure, so the fifo and both spares never hold more than 512
  assign occupancy = {1'b0, fifo_level} + {10'd0, spare_valid[0]} + {10'd0, spare_valid[1]} + {10'd0, arrive[0]} + {10'd0, arrive[1]};
  assign room_both = occupancy <= CAPACITY - 11'd2;
  assign room_one = occupancy == CAPACITY - 11'd1;

  // a single free entry alternates between offering slices, so a fifo that
  // drains one a cycle cannot starve either of them
  assign single_one = !spare_next[1] & (spare_next[0] | (slice_valid[1] & (single_turn | !slice_valid[0])));
  assign ready_next[0] = !spare_next[0] & (room_both | (room_one & !single_one));
  assign ready_next[1] = !spare_next[1] & (room_both | (room_one & single_one));

  always @(posedge clk) begin
    if (reset | hold)
      ready <= 2'b00;
    else
      ready <= ready_next;
  end

  always @(posedge clk) begin
    if (reset | hold)
      single_turn <= 1'b0;
    else if (room_one)
      single_turn <= !single_one;
  end

  assign slice_ready = ready;

endmodule
