`timescale 1ns/1ps

module rob_top_march_twice_tb;

  localparam bit [15:0] BIST_CTRL = 16'h001;
  localparam bit [15:0] BIST_FAIL_SLICE = 16'h002;
  localparam bit [15:0] BIST_FAIL_FIFO = 16'h003;
  localparam bit [15:0] BIST_CYCLES = 16'h004;

  localparam bit [31:0] BUSY = 32'h1;
  localparam bit [31:0] DONE = 32'h2;
  localparam bit [31:0] FAILED = 32'h4;

  localparam int MARCH_LIMIT = 4000;
  localparam int MARCH_WORDS = 256;

  real core_period;
  int  seed;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(0.37 + 0.29 * (seed % 13));
        forever #2.0 reg_clk = ~reg_clk;
      end
    join
  end

  logic [7:0]  cpl_valid = 0;
  wire  [7:0]  cpl_ready;
  logic [79:0] cpl_data = 0;
  wire  [1:0]  eg_valid;
  logic [1:0]  eg_ready = 2'b11;
  wire  [63:0] eg_data [2];

  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [15:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [31:0] scan_in = 0;
  wire  [31:0] scan_out;

  rob_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .cpl0_valid  (cpl_valid[0]),
    .cpl0_ready  (cpl_ready[0]),
    .cpl0_data   (cpl_data),
    .cpl1_valid  (cpl_valid[1]),
    .cpl1_ready  (cpl_ready[1]),
    .cpl1_data   (cpl_data),
    .cpl2_valid  (cpl_valid[2]),
    .cpl2_ready  (cpl_ready[2]),
    .cpl2_data   (cpl_data),
    .cpl3_valid  (cpl_valid[3]),
    .cpl3_ready  (cpl_ready[3]),
    .cpl3_data   (cpl_data),
    .cpl4_valid  (cpl_valid[4]),
    .cpl4_ready  (cpl_ready[4]),
    .cpl4_data   (cpl_data),
    .cpl5_valid  (cpl_valid[5]),
    .cpl5_ready  (cpl_ready[5]),
    .cpl5_data   (cpl_data),
    .cpl6_valid  (cpl_valid[6]),
    .cpl6_ready  (cpl_ready[6]),
    .cpl6_data   (cpl_data),
    .cpl7_valid  (cpl_valid[7]),
    .cpl7_ready  (cpl_ready[7]),
    .cpl7_data   (cpl_data),
    .eg0_valid   (eg_valid[0]),
    .eg0_ready   (eg_ready[0]),
    .eg0_data    (eg_data[0]),
    .eg1_valid   (eg_valid[1]),
    .eg1_ready   (eg_ready[1]),
    .eg1_data    (eg_data[1]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int errors = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ports that must stay quiet during a march
  real first_busy_port = -1.0;
  bit  watch_ports = 0;

  always @(negedge core_clk)
    if (watch_ports && first_busy_port < 0 && (cpl_ready !== 8'h00 || eg_valid !== 2'b00))
      first_busy_port = $realtime;

  // register port
  bit [31:0] csr_result;

  task automatic csr_access(bit write, bit [15:0] address, bit [31:0] data);
    int waited;

    @(negedge reg_clk);
    #0.01;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1 && waited < 100);
    if (csr_ack !== 1)
      fail($sformatf("no csr_ack for address %h", address));
    csr_result = csr_rdata;
    @(negedge reg_clk);
    #0.01;
    csr_req = 0;
    csr_write = 0;
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string name);
    csr_access(0, address, 0);
    if (csr_result !== value)
      fail($sformatf("%s read %h, expected %h", name, csr_result, value));
  endtask

  // expected results of a march
  bit [31:0] fail_slice = 0;
  bit [31:0] fail_fifo = 0;
  bit [31:0] done_status;
  bit [31:0] last_cycles = 0;

  task automatic expect_results(string when);
    expect_register(BIST_CTRL, done_status, {"BIST_CTRL ", when});
    expect_register(BIST_FAIL_SLICE, fail_slice, {"BIST_FAIL_SLICE ", when});
    expect_register(BIST_FAIL_FIFO, fail_fifo, {"BIST_FAIL_FIFO ", when});
    expect_register(BIST_CYCLES, last_cycles, {"BIST_CYCLES ", when});
  endtask

  // one march: done clears at the start, stays clear while busy, and sets at the end
  task automatic march(int round);
    real start;
    real finish;
    int  polls;

    start = $realtime;
    csr_access(1, BIST_CTRL, 1);
    first_busy_port = -1.0;
    watch_ports = 1;
    polls = 0;
    do begin
      csr_access(0, BIST_CTRL, 0);
      polls++;
      if (csr_result[1] !== 1 && csr_result[1:0] !== BUSY[1:0])
        fail($sformatf("march %0d: BIST_CTRL %h while it runs, not busy", round, csr_result));
      if (polls == 1 && csr_result[1:0] !== BUSY[1:0])
        fail($sformatf("march %0d: BIST_CTRL %h just after the start", round, csr_result));
    end while (csr_result[1] !== 1 && polls < 200);
    finish = $realtime;
    watch_ports = 0;
    if (csr_result !== done_status)
      fail($sformatf("march %0d: BIST_CTRL %h at the end, expected %h", round, csr_result, done_status));

    csr_access(0, BIST_CYCLES, 0);
    last_cycles = csr_result;
    $display("march %0d: %0d cycles, seen done after %0.1f ns", round, last_cycles, finish - start);
    if (last_cycles < 10 * MARCH_WORDS || last_cycles > MARCH_LIMIT)
      fail($sformatf("march %0d: BIST_CYCLES %0d outside %0d to %0d", round, last_cycles, 10 * MARCH_WORDS, MARCH_LIMIT));
    if (finish - start < last_cycles * core_period)
      fail($sformatf("march %0d: BIST_CYCLES %0d longer than the march was seen", round, last_cycles));
    if (first_busy_port >= 0 && first_busy_port < start + last_cycles * core_period)
      fail($sformatf("march %0d: cpl ready or eg valid high at %0.1f ns, before the march could end", round, first_busy_port));
    expect_results($sformatf("after march %0d", round));
  endtask

  // writes of 0, other accesses and time leave done and the results alone
  task automatic keep_results();
    csr_access(1, BIST_CTRL, 0);
    expect_results("after a write of 0");
    csr_access(1, BIST_CTRL, 32'hFFFF_FFFE);
    csr_access(1, BIST_CYCLES, 32'hFFFF_FFFF);
    csr_access(1, BIST_FAIL_SLICE, 32'hFFFF_FFFF);
    expect_register(16'h000, 32'h524F_4201, "ID");
    repeat (500) @(posedge core_clk);
    expect_results("after other writes");
  endtask

  initial begin
    #40000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    string path;
    int    slice;
    int    bank;
    int    port;
    int    macro;

    if ($value$plusargs("bist_stuck=%s", path)) begin
      if ($sscanf(path, "u_slice%d.g_bank[%d]", slice, bank) == 2)
        fail_slice[8 * slice + bank] = 1;
      else if ($sscanf(path, "u_fifo%d.u_sram%d", port, macro) == 2)
        fail_fifo[2 * port + macro] = 1;
      else
        fail($sformatf("cannot name the macro of %s", path));
    end
    done_status = (fail_slice != 0 || fail_fifo != 0) ? (DONE | FAILED) : DONE;

    // both resets from time zero
    #50;
    @(negedge core_clk);
    core_rst_n = 1;
    #0.9;
    reg_rst_n = 1;
    repeat (12) @(posedge core_clk);
    repeat (3) @(posedge reg_clk);
    expect_register(BIST_CTRL, 0, "BIST_CTRL after reset");
    expect_register(BIST_CYCLES, 0, "BIST_CYCLES after reset");

    march(1);
    keep_results();
    march(2);
    keep_results();

    // a core reset clears done, the fail bits and the count
    @(negedge core_clk);
    core_rst_n = 0;
    #40.0;
    core_rst_n = 1;
    repeat (12) @(posedge core_clk);
    repeat (3) @(posedge reg_clk);
    expect_register(BIST_CTRL, 0, "BIST_CTRL after a core reset");
    expect_register(BIST_FAIL_SLICE, 0, "BIST_FAIL_SLICE after a core reset");
    expect_register(BIST_FAIL_FIFO, 0, "BIST_FAIL_FIFO after a core reset");
    expect_register(BIST_CYCLES, 0, "BIST_CYCLES after a core reset");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
