`timescale 1ns/1ps
module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:127];
  reg        stuck;
  reg [8*256-1:0] stuck_path;
  reg [8*256-1:0] own_path;

  // +bist_stuck=TEXT holds bit 0 of every read at 1 in each instance whose path contains TEXT
  initial begin
    stuck = 1'b0;
    $sformat(own_path, "%m");
    if ($value$plusargs("bist_stuck=%s", stuck_path))
      stuck = path_contains(own_path, stuck_path);
  end

  function automatic path_contains(input [8*256-1:0] path, input [8*256-1:0] text);
    integer path_length;
    integer text_length;
    integer start;
    integer index;
    reg     match;
    begin
      path_length = 0;
      text_length = 0;
      for (index = 0; index < 256; index = index + 1) begin
        if (path[8*index +: 8] != 8'd0)
          path_length = index + 1;
        if (text[8*index +: 8] != 8'd0)
          text_length = index + 1;
      end
      path_contains = 1'b0;
      for (start = 0; start + text_length <= path_length; start = start + 1) begin
        match = (text_length > 0);
        for (index = 0; index < text_length; index = index + 1)
          if (path[8*(start + index) +: 8] != text[8*index +: 8])
            match = 1'b0;
        if (match)
          path_contains = 1'b1;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] | {63'd0, stuck};
    end
  end

endmodule
