module rob_reset_dist (
  input        clk,
  input        reset_n_in,
  output [3:0] slice_reset_n,
  output       port_reset_west,
  output       port_reset_east,
  output       reset_west,
  output       reset_centre,
  output       reset_east
);

  // first stage, one flop per slice, one for the top logic and one for each
  // side's port flops
  reg [3:0] slice_stage;
  reg       top_stage;
  reg       port_west_stage;
  reg       port_east_stage;

  // second stage, level with the register inside each slice
  reg west_stage;
  reg centre_stage;
  reg east_stage;

  always @(posedge clk) begin
    slice_stage <= {4{reset_n_in}};
    top_stage <= reset_n_in;
    port_west_stage <= !reset_n_in;
    port_east_stage <= !reset_n_in;
  end

  always @(posedge clk) begin
    west_stage <= !top_stage;
    centre_stage <= !top_stage;
    east_stage <= !top_stage;
  end

  assign slice_reset_n = slice_stage;
  assign port_reset_west = port_west_stage;
  assign port_reset_east = port_east_stage;
  assign reset_west = west_stage;
  assign reset_centre = centre_stage;
  assign reset_east = east_stage;

endmodule
