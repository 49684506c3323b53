module rob_release_fifo (
  input         clk,
  input         reset,
  input         hold,
  input         scan_en,
  input         in_valid,
  input  [63:0] in_desc,
  output [9:0]  level,
  output        out_valid,
  input         out_ready,
  output [63:0] out_desc,
  input         bist_start,
  input         bist_active,
  input         bist_access_valid,
  input         bist_access_write,
  input  [7:0]  bist_access_address,
  input  [63:0] bist_access_data,
  input         bist_check_valid,
  input  [63:0] bist_check_data,
  output [1:0]  bist_fail
);

  localparam HEAD_DEPTH = 8;

  // bypass register
  reg        entry_valid;
  reg [63:0] entry_desc;

  // occupancy of this fifo, bypass register included
  reg [9:0] fill;

  // macro pointers, entry k lives in macro k[0] at word k[8:1]
  reg [9:0] write_pointer;
  reg [9:0] read_pointer;

  // reads in flight: macro inputs, macro output, capture register
  reg read_load_valid;
  reg read_load_macro;
  reg read_data_valid;
  reg read_data_macro;
  reg read_capture_valid;
  reg read_capture_macro;

  // head in flops
  reg [63:0] head_desc [0:HEAD_DEPTH-1];
  reg [2:0]  head_write_pointer;
  reg [2:0]  head_read_pointer;
  reg [3:0]  head_count;

  // macro input flops
  reg        macro_enable0;
  reg        macro_write0;
  reg [7:0]  macro_address0;
  reg [63:0] macro_data0;
  reg        macro_enable1;
  reg        macro_write1;
  reg [7:0]  macro_address1;
  reg [63:0] macro_data1;

  // capture registers and march results
  reg [63:0] capture0;
  reg [63:0] capture1;
  reg [1:0]  fail;

  wire        flush;
  wire        macro_empty;
  wire [3:0]  in_flight;
  wire        store_empty;
  wire        head_any;
  wire        pop;
  wire        head_pop;
  wire        bypass;
  wire        to_head;
  wire        to_macro;
  wire        issue_read;
  wire        head_load;
  wire [63:0] head_load_desc;
  wire        write0;
  wire        write1;
  wire        read0;
  wire        read1;
  wire        enable0_next;
  wire        enable1_next;
  wire        write0_next;
  wire        write1_next;
  wire [7:0]  address0_next;
  wire [7:0]  address1_next;
  wire        capture0_load;
  wire        capture1_load;
  wire        capture0_clk;
  wire        capture1_clk;
  wire [63:0] read_data0;
  wire [63:0] read_data1;

  assign flush = reset | hold;

  // where the bypass register goes
  assign macro_empty = write_pointer == read_pointer;
  assign in_flight = {3'd0, read_load_valid} + {3'd0, read_data_valid} + {3'd0, read_capture_valid};
  assign head_any = head_count != 4'd0;
  assign store_empty = macro_empty & !head_any & (in_flight == 4'd0);
  assign bypass = entry_valid & store_empty & out_ready;
  assign to_head = entry_valid & !bypass & macro_empty & (in_flight == 4'd0) & (head_count < HEAD_DEPTH);
  assign to_macro = entry_valid & !bypass & !to_head;

  // output side
  assign out_valid = head_any | (entry_valid & store_empty);
  assign out_desc = head_any ? head_desc[head_read_pointer] : entry_desc;
  assign pop = out_valid & out_ready;
  assign head_pop = pop & head_any;

  // a write goes first, a read to the same macro waits a cycle
  assign issue_read = !macro_empty & ((head_count + in_flight) < HEAD_DEPTH) & !(to_macro & (write_pointer[0] == read_pointer[0]));

  always @(posedge clk) begin
    if (flush) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (in_valid)
      entry_desc <= in_desc;
  end

  always @(posedge clk) begin
    if (flush)
      fill <= 10'd0;
    else
      fill <= fill + in_valid - pop;
  end

  assign level = fill;

  // pointers and read tracking
  always @(posedge clk) begin
    if (flush) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      read_load_valid <= 1'b0;
      read_data_valid <= 1'b0;
      read_capture_valid <= 1'b0;
    end else begin
      if (to_macro)
        write_pointer <= write_pointer + 1'b1;
      if (issue_read)
        read_pointer <= read_pointer + 1'b1;
      read_load_valid <= issue_read;
      read_data_valid <= read_load_valid;
      read_capture_valid <= read_data_valid;
    end
  end

  always @(posedge clk) begin
    read_load_macro <= read_pointer[0];
    read_data_macro <= read_load_macro;
    read_capture_macro <= read_data_macro;
  end

  // head queue, loaded from a capture register or straight from the bypass register
  assign head_load = read_capture_valid | to_head;
  assign head_load_desc = read_capture_valid ? (read_capture_macro ? capture1 : capture0) : entry_desc;

  always @(posedge clk) begin
    if (flush) begin
      head_write_pointer <= 3'd0;
      head_read_pointer <= 3'd0;
      head_count <= 4'd0;
    end else begin
      if (head_load)
        head_write_pointer <= head_write_pointer + 1'b1;
      if (head_pop)
        head_read_pointer <= head_read_pointer + 1'b1;
      head_count <= head_count + {3'd0, head_load} - {3'd0, head_pop};
    end
  end

  always @(posedge clk) begin
    if (head_load)
      head_desc[head_write_pointer] <= head_load_desc;
  end

  // macro inputs, march select on the d side
  assign write0 = to_macro & !write_pointer[0];
  assign write1 = to_macro & write_pointer[0];
  assign read0 = issue_read & !read_pointer[0];
  assign read1 = issue_read & read_pointer[0];

  assign enable0_next = bist_active ? bist_access_valid : (write0 | read0);
  assign enable1_next = bist_active ? bist_access_valid : (write1 | read1);
  assign write0_next = bist_active ? bist_access_write : write0;
  assign write1_next = bist_active ? bist_access_write : write1;
  assign address0_next = bist_active ? bist_access_address : (write0 ? write_pointer[8:1] : read_pointer[8:1]);
  assign address1_next = bist_active ? bist_access_address : (write1 ? write_pointer[8:1] : read_pointer[8:1]);

  always @(posedge clk) begin
    if (reset) begin
      macro_enable0 <= 1'b0;
      macro_enable1 <= 1'b0;
    end else begin
      macro_enable0 <= enable0_next;
      macro_enable1 <= enable1_next;
    end
  end

  always @(posedge clk) begin
    macro_write0 <= write0_next;
    macro_write1 <= write1_next;
    macro_address0 <= address0_next;
    macro_address1 <= address1_next;
    if (bist_active | write0)
      macro_data0 <= bist_active ? bist_access_data : entry_desc;
    if (bist_active | write1)
      macro_data1 <= bist_active ? bist_access_data : entry_desc;
  end

  rob_sram_256x64 u_sram0 (
    .clk          (clk),
    .chip_enable  (macro_enable0),
    .write_enable (macro_write0),
    .address      (macro_address0),
    .write_data   (macro_data0),
    .read_data    (read_data0)
  );

  rob_sram_256x64 u_sram1 (
    .clk          (clk),
    .chip_enable  (macro_enable1),
    .write_enable (macro_write1),
    .address      (macro_address1),
    .write_data   (macro_data1),
    .read_data    (read_data1)
  );

  // capture registers, clocked only when read data arrives
  assign capture0_load = bist_active | (read_data_valid & !read_data_macro);
  assign capture1_load = bist_active | (read_data_valid & read_data_macro);

  rob_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (capture0_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (capture0_clk)
  );

  rob_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (capture1_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (capture1_clk)
  );

  always @(posedge capture0_clk) begin
    capture0 <= read_data0;
  end

  always @(posedge capture1_clk) begin
    capture1 <= read_data1;
  end

  // march compare, results cleared while the engine is not started
  always @(posedge clk) begin
    if (reset | !bist_start) begin
      fail <= 2'b00;
    end else if (bist_check_valid) begin
      if (capture0 != bist_check_data)
        fail[0] <= 1'b1;
      if (capture1 != bist_check_data)
        fail[1] <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
