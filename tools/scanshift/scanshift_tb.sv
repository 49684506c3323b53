`timescale 1ns/1ps

module scanshift_tb;

  // the width of scan_in, given by run.sh from the netlist
  localparam int PINS = `SCAN_PINS;
  localparam int MAX_CYCLES = 4096;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [PINS-1:0] scan_in = '0;
  wire [PINS-1:0] scan_out;
  logic [PINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  int samples;
  string pattern_file;
  string sample_file;

  // functional inputs stay open, so any path from them into the chains shows as X
`ifdef SCAN_TOP
  rob_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rob_slice dut (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // both clocks at the 10 ns shift period
  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // sample at each falling edge, then drive the next bit
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "scanshift: +cycles, +pattern and +samples are required");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scanshift: %0d cycles is more than %0d", cycles, MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(sample_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(samples, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #10;
    end
    $fwrite(samples, "%b\n", scan_out);
    $fclose(samples);
    $display("scanshift: bench ended after %0d shift cycles", cycles);
    $finish;
  end

endmodule
