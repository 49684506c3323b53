module rob_slice_bank (
  input         clk,
  input         reset,
  input         scan_en,

  input         read_valid,
  input  [6:0]  read_address,
  input         write_valid,
  input         write_open,
  input  [6:0]  write_address,
  input  [63:0] write_data,

  input         bist_select,
  input         bist_valid,
  input         bist_write,
  input  [6:0]  bist_address,
  input  [63:0] bist_data,
  input         fail_clear,
  input         check_valid,
  input  [63:0] check_data,

  output [63:0] capture,
  output        fail
);

  // macro input flops, bist multiplexer on their d side
  wire        chip_enable_next;
  wire        write_enable_next;
  wire [6:0]  address_next;
  wire [63:0] data_next;

  assign chip_enable_next = bist_select ? bist_valid : (read_valid || write_valid);
  assign write_enable_next = bist_select ? bist_write : write_valid;
  assign address_next = bist_select ? bist_address : (read_valid ? read_address : write_address);
  assign data_next = bist_select ? bist_data : write_data;

  reg        chip_enable;
  reg        write_enable;
  reg [6:0]  address;
  reg [63:0] data;

  always @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= chip_enable_next;
      write_enable <= write_enable_next;
    end
  end

  always @(posedge clk) begin
    if (chip_enable_next)
      address <= address_next;
  end

  // the data register's gate opens for the march and for a completion held for this bank
  wire data_clk;

  rob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bist_select || write_open),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (chip_enable_next && write_enable_next)
      data <= data_next;
  end

  wire [63:0] read_data;

  rob_sram_128x64 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (data),
    .read_data    (read_data)
  );

  // capture register, clocked only in the cycle a read returns
  reg capture_enable;

  always @(posedge clk) begin
    if (reset)
      capture_enable <= 1'b0;
    else
      capture_enable <= chip_enable && !write_enable;
  end

  wire capture_clk;

  rob_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  reg [63:0] capture_data;

  always @(posedge capture_clk) begin
    capture_data <= read_data;
  end

  assign capture = capture_data;

  // march compare
  reg failed;

  always @(posedge clk) begin
    if (reset || fail_clear)
      failed <= 1'b0;
    else if (check_valid && (capture_data != check_data))
      failed <= 1'b1;
  end

  assign fail = failed;

endmodule
