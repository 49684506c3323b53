module rob_rr_arbiter #(
  parameter WIDTH = 8
) (
  input              clk,
  input              reset,
  input  [WIDTH-1:0] request,
  input              advance,
  output [WIDTH-1:0] grant
);

  reg [WIDTH-1:0] mask;

  wire [WIDTH-1:0] masked_request;
  wire [WIDTH-1:0] masked_grant;
  wire [WIDTH-1:0] plain_grant;
  wire [WIDTH-1:0] below_grant;
  wire             masked_any;

  // lowest request at or above the pointer, else the lowest overall
  assign masked_request = request & mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign masked_any = |masked_request;
  assign grant = masked_any ? masked_grant : plain_grant;
  assign below_grant = grant - 1'b1;

  // pointer moves past the winner
  always @(posedge clk) begin
    if (reset)
      mask <= {WIDTH{1'b1}};
    else if (advance && (|grant))
      mask <= ~(grant | below_grant);
  end

endmodule
