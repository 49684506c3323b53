`timescale 1ns/1ps

module rob_top_csr_reset_tb;

  // slice 1, local index 9 (domain 37)
  localparam bit [15:0] DOMAIN_ADDRESS = 16'h2009;
  localparam bit [31:0] BEFORE_RESET = 32'h0000_2501;
  localparam bit [31:0] AFTER_RESET = 32'h0000_0001;
  localparam bit [31:0] DISABLED = 32'h0000_0000;
  localparam real RESET_LENGTH = 40.0;
  localparam real LAST_DELAY = 41.0;

  // run options
  string test;
  int    seed;
  real   core_period;
  real   reg_phase;
  real   step;
  int    phases;
  bit    verbose;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "read_sweep";
    if (!$value$plusargs("step_ns=%f", step))
      step = 1.0;
    if (!$value$plusargs("phases=%d", phases))
      phases = 5;
    verbose = $test$plusargs("verbose");
    reg_phase = 0.37 + 0.29 * (seed % 13);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #2.0 reg_clk = ~reg_clk;
      end
    join
  end

  // ports
  logic [7:0]  cpl_valid = 0;
  wire  [7:0]  cpl_ready;
  logic [79:0] cpl_data [8];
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

  initial
    for (int port = 0; port < 8; port++)
      cpl_data[port] = 0;

  rob_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .cpl0_valid  (cpl_valid[0]),
    .cpl0_ready  (cpl_ready[0]),
    .cpl0_data   (cpl_data[0]),
    .cpl1_valid  (cpl_valid[1]),
    .cpl1_ready  (cpl_ready[1]),
    .cpl1_data   (cpl_data[1]),
    .cpl2_valid  (cpl_valid[2]),
    .cpl2_ready  (cpl_ready[2]),
    .cpl2_data   (cpl_data[2]),
    .cpl3_valid  (cpl_valid[3]),
    .cpl3_ready  (cpl_ready[3]),
    .cpl3_data   (cpl_data[3]),
    .cpl4_valid  (cpl_valid[4]),
    .cpl4_ready  (cpl_ready[4]),
    .cpl4_data   (cpl_data[4]),
    .cpl5_valid  (cpl_valid[5]),
    .cpl5_ready  (cpl_ready[5]),
    .cpl5_data   (cpl_data[5]),
    .cpl6_valid  (cpl_valid[6]),
    .cpl6_ready  (cpl_ready[6]),
    .cpl6_data   (cpl_data[6]),
    .cpl7_valid  (cpl_valid[7]),
    .cpl7_ready  (cpl_ready[7]),
    .cpl7_data   (cpl_data[7]),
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

  // failures
  int errors = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // core reset as the core logic sees it: in reset from the 4th core_clk edge after the
  // pin falls until the 4th edge after it rises
  real last_core_edge = 0.0;
  real core_edge_period = 1.111;
  real core_out_time = -1.0;
  int  edges_since_rise = 0;

  always @(posedge core_clk) begin
    core_edge_period = $realtime - last_core_edge;
    last_core_edge = $realtime;
    if (core_rst_n === 1 && core_out_time < 0) begin
      edges_since_rise++;
      if (edges_since_rise == 4)
        core_out_time = $realtime;
    end
  end

  // the pin moves clear of core_clk edges, so that the bench and the design count the same edges
  task automatic clear_of_core_edges();
    real since;

    since = $realtime - last_core_edge;
    if (since < 0.05)
      #(0.05 - since);
    else if (core_edge_period - since < 0.05)
      #(core_edge_period - since + 0.05);
  endtask

  task automatic core_reset_pulse(output real fall_time);
    clear_of_core_edges();
    core_out_time = -1.0;
    core_rst_n = 0;
    fall_time = $realtime;
    #(RESET_LENGTH);
    clear_of_core_edges();
    edges_since_rise = 0;
    core_rst_n = 1;
  endtask

  // register port: one csr_ack cycle per request, none without one
  int  acks = 0;
  real ack_time = 0.0;
  bit  ack_last = 0;
  bit  judge = 0;

  always @(posedge csr_ack) begin
    ack_time = $realtime;
    acks++;
  end

  always @(negedge reg_clk) begin
    if (judge) begin
      if (csr_ack !== 0 && csr_ack !== 1)
        fail("csr_ack unknown");
      if (csr_ack === 1) begin
        if (ack_last)
          fail("csr_ack high for two cycles");
        if (!csr_req)
          fail($sformatf("csr_ack without a request (address %h)", csr_addr));
      end
    end
    ack_last = (csr_ack === 1);
  end

  bit [31:0] csr_result;

  task automatic csr_access(bit write, bit [15:0] address, bit [31:0] data);
    int cycles;

    @(negedge reg_clk);
    #0.01;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1)
        break;
      cycles++;
      if (cycles > 3000) begin
        fail($sformatf("no csr_ack for address %h", address));
        break;
      end
    end
    csr_result = csr_rdata;
    @(negedge reg_clk);
    #0.01;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    if (write && csr_result !== 0)
      fail($sformatf("write to %h returned %h", address, csr_result));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string what);
    csr_access(0, address, 0);
    if (csr_result !== value)
      fail($sformatf("DOMAIN_CTRL (%h) %s read %h, expected %h", address, what, csr_result, value));
  endtask

  task automatic start_engine();
    core_rst_n = 0;
    reg_rst_n = 0;
    #50;
    @(negedge core_clk);
    core_rst_n = 1;
    #(0.9);
    reg_rst_n = 1;
    repeat (12) @(posedge core_clk);
    repeat (3) @(posedge reg_clk);
    judge = 1;
  endtask

  // outcomes of the sweep
  int before_fall = 0;
  int crossing = 0;
  int after_reset = 0;

  // one access with the core reset pin falling delay ns after csr_req rises
  task automatic reset_in_access(bit write, int phase, real delay);
    real request_time;
    real fall_time;
    real acked;
    real since_fall;
    int  acks_before;
    bit [31:0] result;
    bit [31:0] after;
    string kind;
    string where;

    csr_access(1, DOMAIN_ADDRESS, DISABLED);
    csr_access(1, DOMAIN_ADDRESS, BEFORE_RESET);
    expect_register(DOMAIN_ADDRESS, BEFORE_RESET, "before the reset");
    repeat (phase) @(posedge reg_clk);

    acks_before = acks;
    fork
      csr_access(write, DOMAIN_ADDRESS, DISABLED);
      begin
        wait (csr_req === 1);
        request_time = $realtime;
        #(delay);
        core_reset_pulse(fall_time);
      end
    join
    result = csr_result;
    acked = ack_time;
    wait (core_out_time >= 0);
    repeat (4) @(posedge reg_clk);

    since_fall = acked - fall_time;
    kind = "read";
    if (write)
      kind = "write";
    where = $sformatf("%s with the core reset %0.2f ns after csr_req (phase %0d), csr_ack %0.2f ns after the fall",
                      kind, fall_time - request_time, phase, since_fall);
    if (acks - acks_before != 1)
      fail($sformatf("%s: %0d acknowledges", where, acks - acks_before));

    if (write) begin
      csr_access(0, DOMAIN_ADDRESS, 0);
      after = csr_result;
    end

    if (acked >= core_out_time) begin
      after_reset++;
      if (!write && result !== AFTER_RESET)
        fail($sformatf("%s, after the core left reset: read %h, expected %h from after the reset", where, result,
                       AFTER_RESET));
      if (write && after !== DISABLED)
        fail($sformatf("%s, after the core left reset: DOMAIN_CTRL then read %h, expected %h, the write acting after the reset",
                       where, after, DISABLED));
    end else begin
      if (acked < fall_time)
        before_fall++;
      else
        crossing++;
      if (since_fall > 12.0 * core_period)
        fail($sformatf("%s, in the core reset past 12 core_clk cycles (%0.2f ns) and before the core left it",
                       where, 12.0 * core_period));
      if (!write && result !== BEFORE_RESET)
        fail($sformatf("%s, before the core left reset: read %h, expected %h from before the reset", where, result,
                       BEFORE_RESET));
      if (write && after !== AFTER_RESET)
        fail($sformatf("%s, before the core left reset: DOMAIN_CTRL then read %h, expected %h, the reset undoing the write",
                       where, after, AFTER_RESET));
    end
    if (verbose && write)
      $display("%s: read %h, then %h", where, result, after);
    else if (verbose)
      $display("%s: read %h", where, result);
  endtask

  task automatic run_sweep(bit write);
    int cases;
    string kind;

    kind = "read";
    if (write)
      kind = "write";
    cases = 0;
    for (int phase = 0; phase < phases; phase++)
      for (real delay = 0.0; delay <= LAST_DELAY + 0.001; delay += step) begin
        reset_in_access(write, phase, delay);
        cases++;
      end
    $display("%s sweep: %0d cases, csr_ack before the fall %0d, within the reset %0d, after the reset %0d",
             kind, cases, before_fall, crossing, after_reset);
    if (before_fall == 0 || after_reset == 0)
      fail("the sweep did not reach both sides of the reset");
  endtask

  // watchdog
  initial begin
    #5000000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    start_engine();
    case (test)
      "read_sweep":  run_sweep(0);
      "write_sweep": run_sweep(1);
      default:       fail($sformatf("no run named %s", test));
    endcase
    repeat (20) @(posedge core_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
