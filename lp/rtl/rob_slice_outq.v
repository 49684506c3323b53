module rob_slice_outq (
  input            clk,
  input            reset,
  input            flush,
  input            scan_en,

  input            push,
  input  [7:0]     push_select,
  input  [511:0]   capture,

  input            grant,
  output           credit,
  output           released,

  output           out_valid,
  input            out_ready,
  output [63:0]    out_desc
);

  // one output register and seven spare entries, eight credits
  localparam SPARES = 7;
  localparam CREDITS = SPARES + 1;

  // slot multiplexer
  reg [63:0] push_data;
  integer bank;

  always @* begin
    push_data = 64'd0;
    for (bank = 0; bank < 8; bank = bank + 1)
      push_data = push_data | ({64{push_select[bank]}} & capture[64*bank +: 64]);
  end

  reg [63:0] spare [0:SPARES-1];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [2:0]  count;
  reg        head_valid;
  reg [63:0] head_desc;

  wire pop;
  wire head_free;
  wire from_spare;
  wire to_spare;

  // out_ready only steers the output register
  assign pop = head_valid && out_ready;
  assign head_free = !head_valid || pop;
  assign from_spare = head_free && (count != 3'd0);
  assign to_spare = push && !(head_free && (count == 3'd0));

  always @(posedge clk) begin
    if (reset || flush)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= (count != 3'd0) || push;
  end

  reg [63:0] spare_head;
  integer entry;

  always @* begin
    spare_head = 64'd0;
    for (entry = 0; entry < SPARES; entry = entry + 1)
      if (read_pointer == entry)
        spare_head = spare[entry];
  end

  always @(posedge clk) begin
    if (from_spare)
      head_desc <= spare_head;
    else if (head_free && push)
      head_desc <= push_data;
  end

  // each spare entry's gate opens on a push at its pointer, since out_ready decides the rest
  genvar index;
  generate
    for (index = 0; index < SPARES; index = index + 1) begin : g_spare
      wire entry_clk;

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == index)),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (to_spare && (write_pointer == index))
          spare[index] <= push_data;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (to_spare)
        write_pointer <= (write_pointer == SPARES - 1) ? 3'd0 : write_pointer + 3'd1;
      if (from_spare)
        read_pointer <= (read_pointer == SPARES - 1) ? 3'd0 : read_pointer + 3'd1;
      if (to_spare && !from_spare)
        count <= count + 3'd1;
      else if (from_spare && !to_spare)
        count <= count - 3'd1;
    end
  end

  // credits cover every read from grant to output register
  reg [3:0] credits;
  reg       popped;

  always @(posedge clk) begin
    if (reset || flush)
      popped <= 1'b0;
    else
      popped <= pop;
  end

  always @(posedge clk) begin
    if (reset || flush)
      credits <= CREDITS;
    else if (grant && !popped)
      credits <= credits - 4'd1;
    else if (popped && !grant)
      credits <= credits + 4'd1;
  end

  assign credit = (credits != 4'd0) || popped;
  assign released = popped;
  assign out_valid = head_valid;
  assign out_desc = head_desc;

endmodule
