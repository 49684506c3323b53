module rob_skid #(
  parameter WIDTH = 8
) (
  input              clk,
  input              reset,
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire main_free;
  wire in_transfer;

  assign main_free = !main_valid || out_ready;
  assign in_transfer = in_valid && !spare_valid;

  // valid bits
  always @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_transfer) begin
      spare_valid <= 1'b1;
    end
  end

  // data
  always @(posedge clk) begin
    if (main_free) begin
      if (spare_valid)
        main_data <= spare_data;
      else if (in_valid)
        main_data <= in_data;
    end
    if (!main_free && in_transfer)
      spare_data <= in_data;
  end

  assign in_ready = !spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
