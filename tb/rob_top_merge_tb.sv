`timescale 1ns/1ps

module rob_top_merge_tb;

  // run options
  string test;
  int    seed;
  int    locals;
  real   core_period;
  real   reg_period;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "backlog";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("locals=%d", locals))
      locals = 72;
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
    .csr_req     (1'b0),
    .csr_write   (1'b0),
    .csr_addr    (16'd0),
    .csr_wdata   (32'd0),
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

  // runs of one slice at each egress port. The first held_limit descriptors of a port left the
  // merge before it opened (512 in the FIFO and merge spares, 2 in the egress stage), so they
  // keep the order of the fill and are not judged.
  bit        judge_runs = 0;
  int        held_limit = 514;
  int        run_slice [2] = '{-1, -1};
  int        run_length [2] = '{0, 0};
  int        longest_run [2] = '{0, 0};
  int        judged_run [2] = '{0, 0};
  bit        run_reported [2] = '{0, 0};

  // sustained in-window traffic
  bit        generate_traffic = 0;
  int        active [$];
  bit [79:0] pool [$];
  bit        measuring = 0;
  int        bubbles [2] = '{0, 0};

  // slice of every descriptor at each egress port, while recording
  bit        record_order = 0;
  int        order [2][$];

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

  // the dispatch contract: at most 8 sequences of a domain not yet transferred at egress
  function void dispatch();
    int domain;
    int index;

    foreach (active[position]) begin
      domain = active[position];
      while (sent[domain] - retired[domain] < 8)
        pool.push_back(new_completion(domain));
    end
    for (int port = 0; port < 8; port++)
      if (port_queue[port].size() == 0 && pool.size() > 0) begin
        index = $urandom_range(pool.size() - 1);
        port_queue[port].push_back(pool[index]);
        pool[index] = pool[pool.size() - 1];
        void'(pool.pop_back());
      end
  endfunction

  function void egress(int port, bit [63:0] word);
    int domain;
    int slice;
    int other;
    int since;
    int length;

    domain = int'(word[63:55]);
    slice = domain % 4;
    other = slice ^ 1;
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
    if (record_order)
      order[port].push_back(slice);

    if (slice == run_slice[port]) begin
      run_length[port]++;
    end else begin
      run_slice[port] = slice;
      run_length[port] = 1;
    end
    if (run_length[port] > longest_run[port])
      longest_run[port] = run_length[port];
    since = port_out[port] - held_limit;
    length = run_length[port] < since ? run_length[port] : since;
    if (judge_runs && length > 0 && slice_sent[other] > slice_out[other]) begin
      if (length > judged_run[port])
        judged_run[port] = length;
      if (length > 2 && !run_reported[port]) begin
        fail($sformatf("slice %0d starved at eg%0d: %0d descriptors of slice %0d in a row while slice %0d holds %0d",
                       other, port, length, slice, other, slice_sent[other] - slice_out[other]));
        run_reported[port] = 1;
      end
    end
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
      for (int port = 0; port < 2; port++) begin
        if (measuring && eg_valid[port] !== 1)
          bubbles[port]++;
        if (eg_valid[port] === 1 && eg_ready[port])
          egress(port, eg_data[port]);
      end
      for (int port = 0; port < 8; port++)
        if (cpl_valid[port] && cpl_ready[port] === 1) begin
          void'(port_queue[port].pop_front());
          offer_taken[port] = 1;
        end
    end
  end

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

  task automatic wait_sent(int limit);
    int waited;

    waited = 0;
    while (!cluster_idle()) begin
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
    running = 1;
  endtask

  // full windows, the port held closed until the release FIFO and the slices back up
  task automatic run_backlog();
    bit [79:0] words [$];

    for (int local_index = 0; local_index < locals; local_index++)
      for (int slice = 0; slice < 4; slice++)
        for (int number = 0; number < 8; number++)
          words.push_back(new_completion(local_index * 4 + slice));
    words.shuffle();
    foreach (words[index])
      port_queue[index % 8].push_back(words[index]);

    egress_level = 2'b00;
    wait_sent(20000);
    cycles(200);
    if (port_out[0] + port_out[1] != 0)
      fail($sformatf("%0d descriptors left with both egress ports held", port_out[0] + port_out[1]));
    if (eg_valid !== 2'b11)
      fail($sformatf("eg valid %b after the fill, descriptors were expected to wait", eg_valid));
    $display("NOTE %0d completions taken with both egress ports held", words.size());

    judge_runs = 1;
    egress_level = 2'b11;
    wait_drained(20000);
    for (int port = 0; port < 2; port++)
      $display("NOTE eg%0d: %0d released, longest run of one slice %0d, %0d while the other held descriptors",
               port, port_out[port], longest_run[port], judged_run[port]);
  endtask

  // sustained in-window traffic on every slice, eg ready high in half the cycles
  task automatic run_random_ready();
    int warmup;
    int window;
    int opening [4];
    int taken [4];
    int total;

    if (!$value$plusargs("warmup=%d", warmup))
      warmup = 3000;
    if (!$value$plusargs("window=%d", window))
      window = 6000;

    for (int local_index = 0; local_index < locals; local_index++)
      for (int slice = 0; slice < 4; slice++)
        active.push_back(local_index * 4 + slice);
    egress_random = 1;
    generate_traffic = 1;
    cycles(warmup);

    opening = slice_out;
    measuring = 1;
    cycles(window);
    measuring = 0;
    for (int slice = 0; slice < 4; slice++)
      taken[slice] = slice_out[slice] - opening[slice];

    // each slice of a port takes 40 % to 60 % of its releases once the FIFO is full
    for (int port = 0; port < 2; port++) begin
      total = taken[2 * port] + taken[2 * port + 1];
      $display("NOTE eg%0d: %0d released in %0d cycles, slice %0d %0d, slice %0d %0d, %0d cycles without a descriptor",
               port, total, window, 2 * port, taken[2 * port], 2 * port + 1, taken[2 * port + 1], bubbles[port]);
      if (bubbles[port] > 0)
        fail($sformatf("eg%0d had no descriptor in %0d cycles of the window, the release FIFO ran empty", port, bubbles[port]));
      if (total < window / 4)
        fail($sformatf("eg%0d released only %0d descriptors in %0d cycles", port, total, window));
      for (int slice = 2 * port; slice < 2 * port + 2; slice++)
        if (100 * taken[slice] < 40 * total || 100 * taken[slice] > 60 * total)
          fail($sformatf("slice %0d %s at eg%0d: %0d of %0d releases once the release FIFO was full, outside 40 %% to 60 %%",
                         slice, 100 * taken[slice] < 40 * total ? "starved" : "favoured", port, taken[slice], total));
    end

    generate_traffic = 0;
    wait_sent(20000);
    egress_random = 0;
    egress_level = 2'b11;
    wait_drained(20000);
  endtask

  // full windows of the first slice of each port, local indices first to last, spread over the cluster ports
  task automatic fill_first_slices(int first, int last);
    bit [79:0] words [$];

    for (int local_index = first; local_index <= last; local_index++)
      for (int port = 0; port < 2; port++)
        for (int number = 0; number < 8; number++)
          words.push_back(new_completion(local_index * 4 + 2 * port));
    words.shuffle();
    foreach (words[index])
      port_queue[index % 8].push_back(words[index]);
    wait_sent(20000);

    // the slices release a few hundred cycles after the cluster ports take their last completion
    cycles(1000);
  endtask

  // the first contested single free FIFO entry after a core reset goes to the port's first slice
  task automatic run_reset_turn();
    int first;
    int size;
    int others;
    string trail;

    if (locals < 66) begin
      fail($sformatf("+locals=%0d, reset_turn needs local indices 0 to 65", locals));
      return;
    end

    // first slices alone fill the FIFO, so every single free entry goes to them
    egress_level = 2'b00;
    fill_first_slices(0, locals - 1);
    if (port_out[0] + port_out[1] != 0 || eg_valid !== 2'b11)
      fail($sformatf("first fill: %0d descriptors left and eg valid %b with both egress ports held",
                     port_out[0] + port_out[1], eg_valid));
    egress_level = 2'b11;
    wait_drained(20000);

    // core reset, after which every domain expects sequence 0
    egress_level = 2'b00;
    @(negedge core_clk);
    core_rst_n = 0;
    #50;
    @(negedge core_clk);
    core_rst_n = 1;
    cycles(12);
    foreach (sent[domain]) begin
      sent[domain] = 0;
      retired[domain] = 0;
    end
    $display("NOTE core reset after %0d descriptors of the first slices", port_out[0] + port_out[1]);
    port_out = '{0, 0};

    // 512 of the first slice: 2 wait in the egress stage and 510 in the merge and FIFO, so no
    // single free entry arises on the way
    fill_first_slices(0, 63);

    // Both slices of a port start offering in the same cycle from idle, so both arrive at once and
    // the FIFO goes from two free entries to none. The first single free entry is then the one
    // that the opened port frees, while both slices hold a backlog.
    for (int local_index = 64; local_index < 66; local_index++)
      for (int number = 0; number < 8; number++)
        for (int slice = 0; slice < 4; slice++)
          port_queue[slice].push_back(new_completion(local_index * 4 + slice));
    wait_sent(20000);
    cycles(200);
    if (port_out[0] + port_out[1] != 0 || eg_valid !== 2'b11)
      fail($sformatf("second fill: %0d descriptors left and eg valid %b with both egress ports held",
                     port_out[0] + port_out[1], eg_valid));

    record_order = 1;
    egress_level = 2'b11;
    wait_drained(20000);
    record_order = 0;

    // FIFO order: 512 of the first slice, the pair in either order, then the contested entry
    for (int port = 0; port < 2; port++) begin
      first = 2 * port;
      size = order[port].size();
      if (size != 544) begin
        fail($sformatf("eg%0d released %0d descriptors after the core reset, expected 544", port, size));
        continue;
      end
      others = 0;
      for (int index = 0; index < 512; index++)
        if (order[port][index] != first)
          others++;
      trail = "";
      for (int index = 512; index < 520; index++)
        trail = {trail, $sformatf(" %0d", order[port][index])};
      $display("NOTE eg%0d: %0d of the first 512 from slice %0d, then slices%s", port, 512 - others, first, trail);
      if (others != 0)
        fail($sformatf("eg%0d: %0d of the first 512 descriptors after the core reset were not from slice %0d, so the pair did not meet 2 free entries",
                       port, others, first));
      if (order[port][512] == order[port][513])
        fail($sformatf("eg%0d: descriptors 513 and 514 came from slices %0d and %0d, expected one each of %0d and %0d",
                       port, order[port][512], order[port][513], first, first + 1));
      if (order[port][514] != first)
        fail($sformatf("eg%0d: the first contested single free entry after the core reset went to slice %0d, expected slice %0d",
                       port, order[port][514], first));
      else
        $display("NOTE eg%0d: the first contested single free entry after the core reset went to slice %0d", port, first);
    end
  endtask

  // watchdog
  initial begin
    #200000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    #0.1;
    void'($urandom(seed));
    if ($value$plusargs("held=%d", held_limit))
      $display("NOTE runs judged after the first %0d descriptors of each port", held_limit);
    if (locals < 1 || locals > 104)
      fail($sformatf("+locals=%0d outside 1 to 104, the local indices that every part implements", locals));
    start_engine();
    case (test)
      "backlog":      run_backlog();
      "random_ready": run_random_ready();
      "reset_turn":   run_reset_turn();
      default:        fail($sformatf("no test named %s", test));
    endcase
    for (int slice = 0; slice < 4; slice++)
      if (slice_out[slice] != slice_sent[slice])
        fail($sformatf("slice %0d: %0d of %0d descriptors released", slice, slice_out[slice], slice_sent[slice]));
    if (slice_sent[0] + slice_sent[1] + slice_sent[2] + slice_sent[3] == 0)
      fail("no traffic was sent");
    if (errors == 0) begin
      $display("MERGE %s: PASS", test);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("MERGE %s: FAIL (%0d errors)", test, errors);
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
