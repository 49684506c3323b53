`timescale 1ns/1ps

module rob_top_full_tb;

  // top registers
  localparam bit [15:0] BIST_CTRL = 16'h0001;
  localparam bit [15:0] BIST_FAIL_SLICE = 16'h0002;
  localparam bit [15:0] BIST_FAIL_FIFO = 16'h0003;
  localparam bit [15:0] BIST_CYCLES = 16'h0004;
  localparam bit [15:0] EGRESS_COUNT = 16'h0020;

  // slice registers, with the slice in bits 15:12
  localparam bit [11:0] DOMAIN_CTRL = 12'h000;
  localparam bit [11:0] ACCEPT_COUNT = 12'h103;
  localparam bit [11:0] RELEASE_COUNT = 12'h104;

  // the Memory BIST document, Running the test
  localparam int MARCH_CYCLES = 2572;
  localparam int MARCH_LIMIT = 4000;

  // descriptors a port holds past its slices: the release FIFO with the merge spares, and
  // the egress stage (eg_valid's register and its spare), which the FIFO's 512 leaves out
  localparam int FIFO_DEPTH = 512;
  localparam int EGRESS_STAGE = 2;
  localparam int SLICE_CREDITS = 8;

  // run options
  string test;
  int    seed;
  int    locals;
  int    rounds;
  int    random_cycles;
  real   core_period;
  real   reg_period;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "fifo_full";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("locals=%d", locals))
      locals = 48;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    if (!$value$plusargs("random_cycles=%d", random_cycles))
      random_cycles = 3000;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 4.0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join
  end

  // ports
  logic [7:0]  cpl_valid = 0;
  wire  [7:0]  cpl_ready;
  logic [79:0] cpl_data [8];
  wire  [1:0]  eg_valid;
  logic [1:0]  eg_ready = 0;
  wire  [63:0] eg_data [2];

  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [15:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;

  initial
    for (int port = 0; port < 8; port++)
      cpl_data[port] = 0;

  // the scan buses differ in width between the parts, so they are tied off and left open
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // failures
  int errors = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // traffic state
  bit        running = 0;
  bit [79:0] port_queue [8][$];
  bit [7:0]  offer_taken = 0;
  bit [63:0] descriptor [512][64];
  int        sent [512];
  int        retired [512];
  int        slice_sent [4] = '{0, 0, 0, 0};
  int        slice_out [4] = '{0, 0, 0, 0};
  int        port_out [2] = '{0, 0};

  // egress ready: random at egress_percent, else held at egress_level
  bit        egress_random = 0;
  int        egress_percent = 50;
  bit [1:0]  egress_level = 2'b00;

  // in-window traffic up to a number of sequences per domain
  bit        generate_traffic = 0;
  int        sequence_limit = 0;
  int        active [$];

  // march watch
  bit        marching = 0;
  real       first_busy_port = -1.0;

  function automatic bit [79:0] new_completion(int domain);
    bit [5:0]  number;
    bit [63:0] word;
    bit [79:0] result;

    number = 6'(sent[domain]);
    word = {9'(domain), number, 17'($urandom), 32'($urandom)};
    descriptor[domain][number] = word;
    sent[domain]++;
    slice_sent[domain % 4]++;
    result = {1'b0, 9'(domain), number, word};
    result[79] = ^result[78:0];
    return result;
  endfunction

  // Each domain stays on one cluster port, so its sequences arrive in order. Dispatch keeps
  // at most 8 of a domain not yet transferred at egress.
  function int cluster_of(int domain);
    return (domain / 4) % 8;
  endfunction

  function void dispatch();
    int domain;

    foreach (active[position]) begin
      domain = active[position];
      if (sent[domain] - retired[domain] < 8 && sent[domain] < sequence_limit)
        port_queue[cluster_of(domain)].push_back(new_completion(domain));
    end
  endfunction

  function void egress(int port, bit [63:0] word);
    int domain;
    int slice;

    domain = int'(word[63:55]);
    slice = domain % 4;
    if (slice / 2 != port) begin
      fail($sformatf("eg%0d released %h of domain %0d, which belongs to slice %0d", port, word, domain, slice));
      return;
    end
    if (retired[domain] >= sent[domain]) begin
      fail($sformatf("eg%0d released %h of domain %0d, which has nothing outstanding", port, word, domain));
      return;
    end
    if (word !== descriptor[domain][retired[domain] % 64])
      fail($sformatf("eg%0d released %h for domain %0d, expected sequence %0d (%h)", port, word, domain,
                     retired[domain] % 64, descriptor[domain][retired[domain] % 64]));
    retired[domain]++;
    slice_out[slice]++;
    port_out[port]++;
  endfunction

  // ports are driven and sampled just after the falling edge, for the next rising edge
  always @(negedge core_clk) begin
    #0.01;
    if (generate_traffic)
      dispatch();

    for (int port = 0; port < 8; port++) begin
      if (cpl_valid[port] && !offer_taken[port]) begin
        cpl_valid[port] = 1;
      end else if (port_queue[port].size() > 0) begin
        cpl_valid[port] = 1;
        cpl_data[port] = port_queue[port][0];
      end else begin
        cpl_valid[port] = 0;
      end
      offer_taken[port] = 0;
    end
    for (int port = 0; port < 2; port++)
      eg_ready[port] = egress_random ? ($urandom_range(99) < egress_percent) : egress_level[port];

    if (running) begin
      if (^eg_valid === 1'bx || ^cpl_ready === 1'bx)
        fail("unknown ready or valid after reset");
      if (marching && (cpl_ready !== 0 || eg_valid !== 0) && first_busy_port < 0)
        first_busy_port = $realtime;
      for (int port = 0; port < 2; port++)
        if (eg_valid[port] === 1 && eg_ready[port])
          egress(port, eg_data[port]);
      for (int port = 0; port < 8; port++)
        if (cpl_valid[port] && cpl_ready[port] === 1) begin
          void'(port_queue[port].pop_front());
          offer_taken[port] = 1;
        end
    end
  end

  // register port
  bit [31:0] csr_result;
  real       request_time;

  task automatic csr_access(bit write, bit [15:0] address, bit [31:0] data);
    int waited;

    @(negedge reg_clk);
    #0.01;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    request_time = $realtime;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1)
        break;
      waited++;
      if (waited > 3000) begin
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

  task automatic csr_read(bit [15:0] address, output bit [31:0] value);
    csr_access(0, address, 0);
    value = csr_result;
  endtask

  function bit [15:0] slice_address(int slice, bit [11:0] offset);
    return {4'(slice + 1), offset};
  endfunction

  // waits
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function bit cluster_idle();
    for (int port = 0; port < 8; port++)
      if (port_queue[port].size() > 0 || cpl_valid[port])
        return 0;
    return 1;
  endfunction

  function int outstanding();
    return slice_sent[0] + slice_sent[1] + slice_sent[2] + slice_sent[3]
         - slice_out[0] - slice_out[1] - slice_out[2] - slice_out[3];
  endfunction

  function bit all_dispatched();
    foreach (active[position])
      if (sent[active[position]] < sequence_limit)
        return 0;
    return 1;
  endfunction

  task automatic wait_sent(int limit);
    int waited;

    waited = 0;
    while (!cluster_idle() || !all_dispatched()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("completions still queued after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;

    waited = 0;
    while (outstanding() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d descriptors (slices %0d %0d %0d %0d) not released after %0d cycles", outstanding(),
                       slice_sent[0] - slice_out[0], slice_sent[1] - slice_out[1],
                       slice_sent[2] - slice_out[2], slice_sent[3] - slice_out[3], limit));
        return;
      end
    end
    cycles(20);
  endtask

  task automatic start_engine();
    core_rst_n = 0;
    reg_rst_n = 0;
    #50;
    @(negedge core_clk);
    core_rst_n = 1;
    #(0.9);
    reg_rst_n = 1;
    cycles(12);
    repeat (3) @(posedge reg_clk);
    running = 1;
  endtask

  // both ports held closed until every FIFO, egress stage and slice output queue is full
  task automatic fill_closed();
    int domain;
    int granted [4];
    int accepted [4];
    int released [4];
    int expected;
    bit [7:0]  slots;
    bit [31:0] value;

    for (int number = 0; number < 8; number++)
      for (int local_index = 0; local_index < locals; local_index++)
        for (int slice = 0; slice < 4; slice++) begin
          domain = 4 * local_index + slice;
          port_queue[cluster_of(domain)].push_back(new_completion(domain));
        end

    egress_level = 2'b00;
    wait_sent(20000);
    cycles(400);
    if (port_out[0] + port_out[1] != 0)
      fail($sformatf("%0d descriptors left with both egress ports held", port_out[0] + port_out[1]));
    if (eg_valid !== 2'b11)
      fail($sformatf("eg valid %b after the fill, descriptors were expected to wait", eg_valid));

    // EXPECTED of every domain counts its grants, as none has reached 8
    for (int slice = 0; slice < 4; slice++) begin
      granted[slice] = 0;
      for (int local_index = 0; local_index < locals; local_index++) begin
        csr_read(slice_address(slice, DOMAIN_CTRL + 12'(local_index)), value);
        expected = int'(value[13:8]);
        slots = value[23:16];
        if (value[0] !== 1 || expected > 8 || slots !== 8'(8'hFF << expected))
          fail($sformatf("slice %0d local %0d: DOMAIN_CTRL %h, expected enable, EXPECTED up to 8 and slots EXPECTED to 7 held",
                         slice, local_index, value));
        granted[slice] += expected;
      end
      csr_read(slice_address(slice, ACCEPT_COUNT), value);
      accepted[slice] = int'(value);
      csr_read(slice_address(slice, RELEASE_COUNT), value);
      released[slice] = int'(value);
    end

    // RELEASE_COUNT is a slice's share of its port, the descriptors that it handed to the
    // merge. Every slice must hold exactly its 8 credits on top of its share, and keep a
    // backlog in its windows, so that it stopped for credits and not for work.
    for (int slice = 0; slice < 4; slice++) begin
      $display("NOTE slice %0d: %0d accepted, %0d granted, %0d handed to the merge", slice, accepted[slice],
               granted[slice], released[slice]);
      if (accepted[slice] != 8 * locals)
        fail($sformatf("slice %0d: ACCEPT_COUNT %0d, expected %0d", slice, accepted[slice], 8 * locals));
      if (granted[slice] != released[slice] + SLICE_CREDITS)
        fail($sformatf("slice %0d granted %0d with %0d handed to the merge, expected exactly %0d more", slice,
                       granted[slice], released[slice], SLICE_CREDITS));
      if (granted[slice] >= accepted[slice])
        fail($sformatf("slice %0d granted all %0d accepted, no backlog was left", slice, accepted[slice]));
    end
    for (int port = 0; port < 2; port++) begin
      $display("NOTE eg%0d: %0d granted by slices %0d and %0d, %0d past the slices", port,
               granted[2 * port] + granted[2 * port + 1], 2 * port, 2 * port + 1,
               released[2 * port] + released[2 * port + 1]);
      if (released[2 * port] + released[2 * port + 1] != FIFO_DEPTH + EGRESS_STAGE)
        fail($sformatf("eg%0d: %0d descriptors past the slices, expected %0d", port,
                       released[2 * port] + released[2 * port + 1], FIFO_DEPTH + EGRESS_STAGE));
      if (granted[2 * port] + granted[2 * port + 1] != FIFO_DEPTH + EGRESS_STAGE + 2 * SLICE_CREDITS)
        fail($sformatf("eg%0d: slices granted %0d, expected %0d", port, granted[2 * port] + granted[2 * port + 1],
                       FIFO_DEPTH + EGRESS_STAGE + 2 * SLICE_CREDITS));
      csr_read(EGRESS_COUNT + 16'(port), value);
      if (value !== 0)
        fail($sformatf("EGRESS_COUNT[%0d] %0d with the port held", port, value));
    end
    if (port_out[0] + port_out[1] != 0 || eg_valid !== 2'b11)
      fail("the engine moved while the registers were read");
  endtask

  task automatic run_fifo_full();
    bit [31:0] value;

    if (locals < 40 || locals > 104) begin
      fail($sformatf("+locals=%0d outside 40 to 104, too few to fill the FIFOs or not implemented in every part", locals));
      return;
    end
    fill_closed();

    // random ready with new traffic in the window, then open ports until all has left
    for (int local_index = 0; local_index < locals; local_index++)
      for (int slice = 0; slice < 4; slice++)
        active.push_back(4 * local_index + slice);
    sequence_limit = 8 * rounds;
    egress_random = 1;
    generate_traffic = 1;
    cycles(random_cycles);
    $display("NOTE %0d and %0d left at eg0 and eg1 by the end of random ready", port_out[0], port_out[1]);
    egress_random = 0;
    egress_level = 2'b11;
    wait_sent(20000);
    generate_traffic = 0;
    wait_drained(20000);

    foreach (active[position])
      if (sent[active[position]] != sequence_limit)
        fail($sformatf("domain %0d: %0d of %0d sequences dispatched", active[position], sent[active[position]],
                       sequence_limit));
    for (int slice = 0; slice < 4; slice++) begin
      csr_read(slice_address(slice, RELEASE_COUNT), value);
      if (value != slice_sent[slice])
        fail($sformatf("slice %0d: RELEASE_COUNT %0d, expected %0d", slice, value, slice_sent[slice]));
    end
    for (int port = 0; port < 2; port++) begin
      csr_read(EGRESS_COUNT + 16'(port), value);
      $display("NOTE eg%0d: %0d released, EGRESS_COUNT %0d", port, port_out[port], value);
      if (value != port_out[port])
        fail($sformatf("EGRESS_COUNT[%0d] %0d, expected %0d", port, value, port_out[port]));
    end
  endtask

  // one march from idle, timed by BIST_CYCLES
  task automatic march(int round);
    bit [31:0] value;
    int polls;
    real start_time;

    first_busy_port = -1.0;
    csr_access(1, BIST_CTRL, 32'd1);
    start_time = request_time;
    marching = 1;
    csr_read(BIST_CTRL, value);
    if (value[2:0] !== 3'b001)
      fail($sformatf("march %0d: BIST_CTRL %h just after the start, expected busy alone", round, value));
    if (cpl_ready !== 0 || eg_valid !== 0)
      fail($sformatf("march %0d: cluster ready %b and egress valid %b while busy", round, cpl_ready, eg_valid));
    polls = 0;
    while (value[1] !== 1) begin
      csr_read(BIST_CTRL, value);
      polls++;
      if (polls > 200) begin
        fail($sformatf("march %0d: not done after %0d polls", round, polls));
        break;
      end
    end
    marching = 0;
    if (value[2:0] !== 3'b010)
      fail($sformatf("march %0d: BIST_CTRL %h at done, expected done alone", round, value));

    // done comes BIST_CYCLES edges after one that follows the start request, and the ports stay
    // low until then
    csr_read(BIST_CYCLES, value);
    $display("NOTE march %0d: BIST_CYCLES %0d, first port ready %0.1f ns after the start request", round, value,
             first_busy_port - start_time);
    if (first_busy_port >= 0 && first_busy_port < start_time + value * core_period)
      fail($sformatf("march %0d: a cluster ready or egress valid was high %0.3f ns after the start request, before done",
                     round, first_busy_port - start_time));
    if (value != MARCH_CYCLES)
      fail($sformatf("march %0d: BIST_CYCLES %0d, expected %0d", round, value, MARCH_CYCLES));
    if (value > MARCH_LIMIT)
      fail($sformatf("march %0d: longer than %0d cycles", round, MARCH_LIMIT));
    csr_read(BIST_FAIL_SLICE, value);
    if (value !== 0)
      fail($sformatf("march %0d: BIST_FAIL_SLICE %h", round, value));
    csr_read(BIST_FAIL_FIFO, value);
    if (value !== 0)
      fail($sformatf("march %0d: BIST_FAIL_FIFO %h", round, value));
  endtask

  task automatic run_march_cycles();
    egress_level = 2'b11;
    cycles(100);
    march(1);
    cycles(100);
    march(2);
  endtask

  // watchdog
  initial begin
    #300000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    #0.1;
    void'($urandom(seed));
    start_engine();
    case (test)
      "fifo_full":    run_fifo_full();
      "march_cycles": run_march_cycles();
      default:        fail($sformatf("no test named %s", test));
    endcase
    for (int slice = 0; slice < 4; slice++)
      if (slice_out[slice] != slice_sent[slice])
        fail($sformatf("slice %0d: %0d of %0d descriptors released", slice, slice_out[slice], slice_sent[slice]));
    foreach (sent[domain])
      if (retired[domain] != sent[domain])
        fail($sformatf("domain %0d: %0d of %0d descriptors released", domain, retired[domain], sent[domain]));
    if (errors == 0) begin
      $display("FULL %s: PASS", test);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FULL %s: FAIL (%0d errors)", test, errors);
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
