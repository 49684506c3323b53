module rob_slice_picker #(
  parameter DOMAINS = 128
) (
  input                    clk,
  input                    reset,
  input  [DOMAINS-1:0]     ready,
  input  [3*DOMAINS-1:0]   head_bank,
  input                    allow,
  output [DOMAINS-1:0]     grant,
  output                   granting,
  output reg               grant_valid,
  output reg [6:0]         grant_local,
  output reg [2:0]         grant_bank
);

  // lowest set bit wins
  function [7:0] first_of_8;
    input [7:0] bits;
    integer index;
    reg seen;
    begin
      seen = 1'b0;
      for (index = 0; index < 8; index = index + 1) begin
        first_of_8[index] = bits[index] && !seen;
        seen = seen || bits[index];
      end
    end
  endfunction

  function [15:0] first_of_16;
    input [15:0] bits;
    integer index;
    reg seen;
    begin
      seen = 1'b0;
      for (index = 0; index < 16; index = index + 1) begin
        first_of_16[index] = bits[index] && !seen;
        seen = seen || bits[index];
      end
    end
  endfunction

  reg [3:0] last_group;
  reg [2:0] last_member;

  wire [127:0] request;
  wire [383:0] bank_of;
  wire [127:0] masked;
  wire [15:0]  request_group;
  wire [15:0]  masked_group;
  wire [15:0]  request_group_first;
  wire [15:0]  masked_group_first;
  wire [127:0] request_first;
  wire [127:0] masked_first;
  wire [127:0] winner;
  wire         masked_any;
  wire         request_any;

  generate
    if (DOMAINS < 128) begin : g_pad
      assign request = {{(128-DOMAINS){1'b0}}, ready};
      assign bank_of = {{(3*(128-DOMAINS)){1'b0}}, head_bank};
    end else begin : g_full
      assign request = ready;
      assign bank_of = head_bank;
    end
  endgenerate

  // two-level search from the domain after the last grant
  genvar group;
  genvar member;
  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      for (member = 0; member < 8; member = member + 1) begin : g_member
        assign masked[8*group+member] = request[8*group+member] && ((group > last_group) || ((group == last_group) && (member > last_member)));
      end
      assign request_group[group] = |request[8*group +: 8];
      assign masked_group[group] = |masked[8*group +: 8];
      assign request_first[8*group +: 8] = first_of_8(request[8*group +: 8]);
      assign masked_first[8*group +: 8] = first_of_8(masked[8*group +: 8]);
    end
  endgenerate

  assign request_group_first = first_of_16(request_group);
  assign masked_group_first = first_of_16(masked_group);
  assign masked_any = |masked_group;
  assign request_any = |request_group;

  genvar index;
  generate
    for (index = 0; index < 128; index = index + 1) begin : g_winner
      assign winner[index] = allow && (masked_any ? (masked_group_first[index/8] && masked_first[index]) : (request_group_first[index/8] && request_first[index]));
    end
  endgenerate

  assign grant = winner[DOMAINS-1:0];

  // index and bank chosen inside each group while the groups are searched
  reg [6:0] masked_local;
  reg [2:0] masked_bank;
  reg [6:0] request_local;
  reg [2:0] request_bank;
  reg [2:0] member_masked_local [0:15];
  reg [2:0] member_masked_bank [0:15];
  reg [2:0] member_request_local [0:15];
  reg [2:0] member_request_bank [0:15];
  integer scan_group;
  integer scan_member;

  always @* begin
    for (scan_group = 0; scan_group < 16; scan_group = scan_group + 1) begin
      member_masked_local[scan_group] = 3'd0;
      member_masked_bank[scan_group] = 3'd0;
      member_request_local[scan_group] = 3'd0;
      member_request_bank[scan_group] = 3'd0;
      for (scan_member = 0; scan_member < 8; scan_member = scan_member + 1) begin
        member_masked_local[scan_group] = member_masked_local[scan_group] | ({3{masked_first[8*scan_group+scan_member]}} & scan_member[2:0]);
        member_masked_bank[scan_group] = member_masked_bank[scan_group] | ({3{masked_first[8*scan_group+scan_member]}} & bank_of[3*(8*scan_group+scan_member) +: 3]);
        member_request_local[scan_group] = member_request_local[scan_group] | ({3{request_first[8*scan_group+scan_member]}} & scan_member[2:0]);
        member_request_bank[scan_group] = member_request_bank[scan_group] | ({3{request_first[8*scan_group+scan_member]}} & bank_of[3*(8*scan_group+scan_member) +: 3]);
      end
    end
  end

  always @* begin
    masked_local = 7'd0;
    masked_bank = 3'd0;
    request_local = 7'd0;
    request_bank = 3'd0;
    for (scan_group = 0; scan_group < 16; scan_group = scan_group + 1) begin
      masked_local = masked_local | ({7{masked_group_first[scan_group]}} & {scan_group[3:0], member_masked_local[scan_group]});
      masked_bank = masked_bank | ({3{masked_group_first[scan_group]}} & member_masked_bank[scan_group]);
      request_local = request_local | ({7{request_group_first[scan_group]}} & {scan_group[3:0], member_request_local[scan_group]});
      request_bank = request_bank | ({3{request_group_first[scan_group]}} & member_request_bank[scan_group]);
    end
  end

  wire [6:0] winner_local;
  wire [2:0] winner_bank;

  assign winner_local = masked_any ? masked_local : request_local;
  assign winner_bank = masked_any ? masked_bank : request_bank;

  assign granting = allow && request_any;

  // grant register and pointer
  always @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_local <= 7'd0;
      grant_bank <= 3'd0;
      last_group <= 4'd15;
      last_member <= 3'd7;
    end else begin
      grant_valid <= granting;
      if (granting) begin
        grant_local <= winner_local;
        grant_bank <= winner_bank;
        last_group <= winner_local[6:3];
        last_member <= winner_local[2:0];
      end
    end
  end

endmodule
