`timescale 1ns/1ps

module rob_csr_front_tb;

  // slice 0 ACCEPT_COUNT, and the write that the requester's lines show in its reset
  localparam bit [15:0] READ_ADDRESS = 16'h1103;
  localparam bit [15:0] RESET_ADDRESS = 16'h1080;
  localparam bit [31:0] READ_VALUE = 32'h0000_0C35;
  localparam int PHASES = 112;

  // run options
  string test;
  real   core_period;
  bit    verbose;

  // reg_clk runs free, and core_clk is parked and restarted at a chosen phase before each access
  logic reg_clk = 0;
  logic core_clk = 0;
  real  core_half;
  bit   core_hold = 0;
  bit   core_parked = 0;
  real  core_next_rise = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("test=%s", test))
      test = "delayed_request";
    verbose = $test$plusargs("verbose");
    // whole picoseconds, so that the planned edges fall exactly on the clock's own
    core_half = real'(int'(core_period * 500.0)) / 1000.0;
    fork
      begin
        #(0.37);
        forever #2.0 reg_clk = ~reg_clk;
      end
      forever begin
        core_clk = 1;
        #(core_half);
        core_clk = 0;
        if (core_hold) begin
          core_parked = 1;
          wait (!core_hold);
          core_parked = 0;
          #(core_next_rise - $realtime);
        end else
          #(core_half);
      end
    join
  end

  // the unit
  logic        reg_reset = 1;
  logic        core_reset = 1;
  logic        core_reset_pin_n = 0;
  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [15:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire         access_valid;
  wire         access_write;
  wire  [15:0] access_addr;
  wire  [31:0] access_wdata;
  logic        access_done = 0;
  logic [31:0] access_rdata = 0;

  rob_csr_front dut (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_reset_pin_n (core_reset_pin_n),
    .scan_en          (1'b0),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  // request wire from the reg_clk flop to the first synchroniser stage, with a transport delay
  real  request_delay = 0.0;
  logic request_wire = 0;

  always @(dut.request)
    request_wire <= #(request_delay) dut.request;

  // forced again at each change, because Verilator keeps the value of a forced
  // expression from the time of the force
  initial
    forever begin
      force dut.u_request_sync.data_in = request_wire;
      @(request_wire);
    end

  // failures
  int errors = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // core side: takes the fields at the edge at which access_valid is high, as the top's
  // registers do, and answers three cycles later
  int        taken = 0;
  bit        taken_write;
  bit [15:0] taken_addr;
  bit [31:0] taken_wdata;
  int        busy = 0;

  always @(posedge core_clk) begin
    access_done <= 0;
    if (core_reset) begin
      busy = 0;
    end else if (busy > 0) begin
      busy--;
      if (busy == 0) begin
        access_done <= 1;
        access_rdata <= READ_VALUE;
      end
    end else if (access_valid === 1) begin
      taken++;
      taken_write = access_write;
      taken_addr = access_addr;
      taken_wdata = access_wdata;
      busy = 3;
    end
  end

  // the register reset ends the access, so csr_ack stays low throughout
  bit judge = 0;

  always @(negedge reg_clk)
    if (judge && csr_ack !== 0)
      fail($sformatf("csr_ack %b", csr_ack));

  // next core_clk rising edge on the grid of first + n periods, at least 1 ns ahead
  task automatic align_core(real first);
    real period;
    real rise;

    period = 2.0 * core_half;
    core_hold = 1;
    wait (core_parked);
    rise = first;
    while (rise - period > $realtime + 1.0)
      rise -= period;
    while (rise < $realtime + 1.0)
      rise += period;
    core_next_rise = rise;
    core_hold = 0;
  endtask

  // outcomes
  int read_count;
  int none_count;
  int other_count;

  // one read started at edge R0, with the synchronised register reset rising just after R0
  // and the requester's lines changing to a write in the reset
  task automatic read_into_reset(int phase, real delay, bit late_stage);
    real start;
    real offset;
    real first_edge;
    string kind;

    @(posedge reg_clk);
    start = $realtime + 12.0;
    offset = (phase + 0.5) * 2.0 * core_half / PHASES;
    align_core(start + offset);

    // a first stage that resolves one cycle late: arrival just after the first
    // core_clk edge that the delayed request reaches
    first_edge = offset;
    while (first_edge < delay)
      first_edge += 2.0 * core_half;
    request_delay = late_stage ? first_edge + 0.005 : delay;

    @(posedge reg_clk);
    @(posedge reg_clk);
    @(negedge reg_clk);
    csr_req = 1;
    csr_write = 0;
    csr_addr = READ_ADDRESS;
    csr_wdata = 0;
    taken = 0;
    @(posedge reg_clk);
    if ($realtime != start)
      fail($sformatf("access started at %0.3f ns, planned at %0.3f ns", $realtime, start));
    #0.01;
    reg_reset = 1;
    @(negedge reg_clk);
    csr_req = 0;
    csr_write = 1;
    csr_addr = RESET_ADDRESS;
    csr_wdata = 0;
    repeat (12) @(posedge reg_clk);
    #0.01;
    reg_reset = 0;
    repeat (24) @(posedge reg_clk);
    csr_write = 0;
    csr_addr = 0;

    if (taken == 0) begin
      none_count++;
    end else if (taken == 1 && taken_write === 0 && taken_addr === READ_ADDRESS && taken_wdata === 0) begin
      read_count++;
    end else begin
      other_count++;
      kind = "read";
      if (taken_write)
        kind = "write";
      fail($sformatf("request delay %0.3f ns, core phase %0.3f ns after R0: the core performed %0d access(es), the last a %s of %h to %h",
                     request_delay, offset, taken, kind, taken_wdata, taken_addr));
    end
    if (verbose)
      $display("delay %0.3f ns, phase %0.3f ns: %0d taken, write %b address %h data %h", request_delay, offset, taken,
               taken_write, taken_addr, taken_wdata);
    if (dut.request !== 0 || access_valid !== 0 || busy != 0)
      fail("the handshake did not return to idle");
  endtask

  task automatic sweep(real delay, bit late_stage);
    string mode;

    read_count = 0;
    none_count = 0;
    other_count = 0;
    for (int phase = 0; phase < PHASES; phase++)
      read_into_reset(phase, delay, late_stage);
    mode = "";
    if (late_stage)
      mode = ", first stage a cycle late";
    $display("request delay %0.3f ns%s: %0d phases, the read %0d, nothing %0d, another access %0d", delay, mode,
             PHASES, read_count, none_count, other_count);
    // the request is high for a whole reg_clk cycle, so the core side must see it
    if (read_count == 0)
      fail("the read never reached the core side");
  endtask

  task automatic start_unit();
    reg_reset = 1;
    core_reset = 1;
    core_reset_pin_n = 0;
    #50;
    core_reset_pin_n = 1;
    @(posedge core_clk);
    #0.01;
    core_reset = 0;
    @(posedge reg_clk);
    #0.01;
    reg_reset = 0;
    repeat (6) @(posedge reg_clk);
    judge = 1;
  endtask

  // watchdog
  initial begin
    #500000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    start_unit();
    case (test)
      "delayed_request": begin
        sweep(0.0, 0);
        sweep(0.9, 0);
        sweep(1.0, 0);
        sweep(1.1, 0);
      end
      "late_stage": begin
        sweep(0.0, 1);
        sweep(0.9, 1);
        sweep(1.0, 1);
        sweep(1.1, 1);
      end
      default: fail($sformatf("no run named %s", test));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
