`timescale 1ns/1ps

module rob_slice_reset_tb;

  string test;
  int    seed;
  real   core_period;

  logic core_clk = 0;
  logic rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "every_domain";
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  logic        in_valid = 0;
  wire         in_ready;
  logic [6:0]  in_local = 0;
  logic [5:0]  in_seq = 0;
  logic [63:0] in_desc = 0;
  wire         out_valid;
  logic        out_ready = 1;
  wire  [63:0] out_desc;
  logic        rb_req = 0;
  logic        rb_write = 0;
  logic [11:0] rb_addr = 0;
  logic [31:0] rb_wdata = 0;
  wire         rb_ack;
  wire  [31:0] rb_rdata;
  logic        mb_start = 0;
  wire         mb_done;
  wire  [7:0]  mb_fail;
  logic        scan_en = 0;

  // the scan ports are left open, since their width differs between the slice's builds
  rob_slice dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_local  (in_local),
    .in_seq    (in_seq),
    .in_desc   (in_desc),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_desc  (out_desc),
    .rb_req    (rb_req),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata),
    .mb_start  (mb_start),
    .mb_done   (mb_done),
    .mb_fail   (mb_fail),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  ()
  );

  int errors = 0;

  // a fault that floods the log ends the run early
  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    if (errors >= 100) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // register addresses
  localparam bit [11:0] DOMAIN_ENABLE = 12'h080;
  localparam bit [11:0] STICKY = 12'h100;
  localparam bit [11:0] WAIT_STATUS = 12'h101;
  localparam bit [11:0] WAIT_CYCLES = 12'h102;
  localparam bit [11:0] ACCEPT_COUNT = 12'h103;
  localparam bit [11:0] RELEASE_COUNT = 12'h104;
  localparam bit [11:0] DUPLICATE_COUNT = 12'h105;
  localparam bit [11:0] STALE_COUNT = 12'h106;
  localparam bit [11:0] DISABLED_COUNT = 12'h107;
  localparam bit [11:0] UNIMPL_COUNT = 12'h108;
  localparam bit [11:0] CONFLICT_COUNT = 12'h109;

  // the shortest core reset that the top may pass on to a slice
  localparam int RESET_CYCLES = 36;
  localparam int RESETS = 4;
  localparam int STUFFED = 4;

  // what a check expects of the bank conflicts
  localparam int NO_CONFLICT = 0;
  localparam int SOME_CONFLICT = 1;
  localparam int ANY_CONFLICT = 2;

  int domains = 0;
  int epoch = 0;

  // model of the window state and the counters since the last reset
  bit       enabled [128];
  bit [5:0] expected [128];
  bit [7:0] slots [128];
  bit [5:0] next_out [128];
  int       released [128];
  int       next_send [128];
  int       accept_total;
  int       release_total;
  int       duplicate_total;
  int       stale_total;
  int       disabled_total;
  int       unimplemented_total;
  bit       waiting;
  int       wait_local;
  bit [5:0] wait_number;

  function automatic void model_reset();
    for (int local_index = 0; local_index < 128; local_index++) begin
      enabled[local_index] = local_index < domains;
      expected[local_index] = 0;
      slots[local_index] = 0;
      next_out[local_index] = 0;
      released[local_index] = 0;
      next_send[local_index] = 0;
    end
    accept_total = 0;
    release_total = 0;
    duplicate_total = 0;
    stale_total = 0;
    disabled_total = 0;
    unimplemented_total = 0;
    waiting = 0;
  endfunction

  // the window check, with every held head released at once
  function automatic void model_arrive(int local_index, bit [5:0] number);
    bit [5:0] offset;

    if (waiting)
      fail("a completion is sent behind one that waits beyond the window");
    if (local_index >= domains) begin
      unimplemented_total++;
      return;
    end
    if (!enabled[local_index]) begin
      disabled_total++;
      return;
    end
    offset = number - expected[local_index];
    if (offset < 8) begin
      if (slots[local_index][number[2:0]]) begin
        duplicate_total++;
        return;
      end
      accept_total++;
      slots[local_index][number[2:0]] = 1;
      while (slots[local_index][expected[local_index][2:0]]) begin
        slots[local_index][expected[local_index][2:0]] = 0;
        expected[local_index]++;
      end
    end else if (offset >= 56) begin
      stale_total++;
    end else begin
      waiting = 1;
      wait_local = local_index;
      wait_number = number;
    end
  endfunction

  function automatic void model_enable(int local_index, bit enable, bit [5:0] load);
    if (local_index >= domains)
      return;
    if (enable && !enabled[local_index]) begin
      expected[local_index] = load;
      next_out[local_index] = load;
    end
    if (!enable)
      slots[local_index] = 0;
    enabled[local_index] = enable;
  endfunction

  function automatic bit [31:0] model_control(int local_index);
    if (local_index >= domains)
      return 0;
    return {8'd0, slots[local_index], 2'd0, expected[local_index], 7'd0, enabled[local_index]};
  endfunction

  function automatic bit [31:0] model_enable_word(int word);
    bit [31:0] value = 0;

    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (32 * word + bit_index < domains)
        value[bit_index] = enabled[32 * word + bit_index];
    return value;
  endfunction

  // descriptors carry the reset epoch, the domain and the sequence, so that a descriptor from
  // before a reset is told from one sent after it
  function automatic bit [63:0] make_descriptor(int epoch_number, int local_index, bit [5:0] number);
    bit [31:0] tag;

    tag = {8'(epoch_number), 8'(local_index), 2'd0, number, 8'h5A};
    return {tag, tag ^ 32'hC3A5_965A};
  endfunction

  // input driver
  logic [76:0] input_queue [$];
  bit          offer_taken = 0;

  function automatic void send(int local_index, bit [5:0] number);
    model_arrive(local_index, number);
    input_queue.push_back({7'(local_index), number, make_descriptor(epoch, local_index, number)});
  endfunction

  always @(negedge core_clk) begin
    #0.01;
    if (!rst_n) begin
      in_valid = 0;
      offer_taken = 0;
      input_queue.delete();
    end else begin
      if (in_valid && offer_taken)
        in_valid = 0;
      if (!in_valid && input_queue.size() > 0) begin
        {in_local, in_seq, in_desc} = input_queue.pop_front();
        in_valid = 1;
      end
      offer_taken = in_valid && in_ready === 1;
    end
  end

  // output monitor, driven and sampled after the falling edge
  bit hold_output = 0;
  bit random_ready = 0;

  task automatic take_release(bit [63:0] descriptor);
    int       epoch_seen;
    int       local_index;
    bit [5:0] number;

    epoch_seen = descriptor[63:56];
    local_index = descriptor[55:48];
    number = descriptor[45:40];
    if (descriptor !== make_descriptor(epoch_seen, local_index, number))
      fail($sformatf("descriptor %h released, which no completion carried", descriptor));
    else if (epoch_seen != epoch % 256)
      fail($sformatf("descriptor of local %0d sequence %0d sent before reset %0d is released after it", local_index, number, epoch));
    else if (local_index >= domains)
      fail($sformatf("descriptor of unimplemented local %0d released", local_index));
    else if (number != next_out[local_index])
      fail($sformatf("local %0d released sequence %0d, expected %0d", local_index, number, next_out[local_index]));
    else begin
      next_out[local_index]++;
      released[local_index]++;
      release_total++;
    end
  endtask

  always @(negedge core_clk) begin
    #0.01;
    out_ready = hold_output ? 1'b0 : random_ready ? ($urandom_range(3) != 0) : 1'b1;
    if (rst_n && out_valid === 1 && out_ready)
      take_release(out_desc);
  end

  // control outputs in reset, which the slice registers one edge after rst_n
  int   core_edges = 0;
  logic rst_last = 0;
  bit   armed = 0;

  always @(posedge core_clk) begin
    core_edges = (rst_n === rst_last) ? core_edges + 1 : 1;
    rst_last = rst_n;
  end

  always @(negedge core_clk) begin
    int edges;
    bit in_reset;

    #0.005;
    edges = (rst_n === rst_last) ? core_edges : 0;
    if (rst_n === 0 && edges >= 2)
      armed = 1;
    in_reset = (rst_n !== 1 && edges >= 2) || (rst_n === 1 && edges < 2);
    if (armed) begin
      if (in_reset && (in_ready !== 0 || out_valid !== 0 || rb_ack !== 0))
        fail($sformatf("in reset: in_ready %b, out_valid %b, rb_ack %b", in_ready, out_valid, rb_ack));
      if (!in_reset && ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(rb_ack)))
        fail($sformatf("out of reset: in_ready %b, out_valid %b, rb_ack %b", in_ready, out_valid, rb_ack));
    end
  end

  // traffic in sequence order over all domains, at most 8 a domain not yet transferred, offered
  // in 'load' percent of the cycles
  bit traffic_on = 0;
  int load = 100;

  always @(posedge core_clk) begin
    int local_index;

    if (traffic_on && rst_n && input_queue.size() < 2 && $urandom_range(99) < load) begin
      local_index = $urandom_range(domains - 1);
      if (next_send[local_index] - released[local_index] < 8) begin
        send(local_index, 6'(next_send[local_index]));
        next_send[local_index]++;
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(string name);
    int waited = 0;

    while ((input_queue.size() != 0 || in_valid) && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (input_queue.size() != 0 || in_valid)
      fail($sformatf("input still blocked with %0d completions queued %s", input_queue.size(), name));
    cycles(30);
  endtask

  // register bus, from the current falling edge
  task automatic rb_cycle(bit write, bit [11:0] address, bit [31:0] data, output logic [31:0] result);
    int waited;

    #0.02;
    rb_req = 1;
    rb_write = write;
    rb_addr = address;
    rb_wdata = data;
    @(negedge core_clk);
    #0.02;
    rb_req = 0;
    waited = 1;
    while (rb_ack !== 1 && waited < 40) begin
      @(negedge core_clk);
      waited++;
    end
    #0.02;
    result = rb_rdata;
    if (rb_ack !== 1)
      fail($sformatf("no rb_ack for address %h", address));
    else if (waited < 2 || waited > 8)
      fail($sformatf("rb_ack %0d cycles after rb_req for address %h", waited, address));
    else if (write && result !== 0)
      fail($sformatf("write to %h returned %h", address, result));
  endtask

  task automatic rb_access(bit write, bit [11:0] address, bit [31:0] data, output logic [31:0] result);
    @(negedge core_clk);
    rb_cycle(write, address, data, result);
    @(negedge core_clk);
  endtask

  task automatic read_register(bit [11:0] address, output logic [31:0] value);
    rb_access(0, address, 0, value);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    logic [31:0] result;

    rb_access(1, address, data, result);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] want, string what, string name);
    logic [31:0] value;

    read_register(address, value);
    if (value !== want)
      fail($sformatf("%s read %h %s, expected %h", what, value, name, want));
  endtask

  task automatic write_control(int local_index, bit enable, bit [5:0] load);
    write_register(12'(local_index), {18'd0, load, 7'd0, enable});
    model_enable(local_index, enable, load);
  endtask

  task automatic write_enable_word(int word, bit [31:0] data);
    write_register(DOMAIN_ENABLE + 12'(word), data);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      model_enable(32 * word + bit_index, data[bit_index], expected[(32 * word + bit_index) % 128] + 6'd8);
  endtask

  // register checks against the model
  task automatic check_domains(string name);
    for (int local_index = 0; local_index < 128; local_index++)
      expect_register(12'(local_index), model_control(local_index), $sformatf("DOMAIN_CTRL[%0d]", local_index), name);
    for (int word = 0; word < 4; word++)
      expect_register(DOMAIN_ENABLE + 12'(word), model_enable_word(word), $sformatf("DOMAIN_ENABLE[%0d]", word), name);
  endtask

  task automatic check_status(int conflicts, string name);
    logic [31:0] value;
    logic [31:0] want;

    want = {27'd0, 1'b0, waiting, unimplemented_total > 0, stale_total > 0, duplicate_total > 0};
    read_register(STICKY, value);
    if (conflicts == ANY_CONFLICT)
      value[4] = 0;
    else
      want[4] = conflicts == SOME_CONFLICT;
    if (value !== want)
      fail($sformatf("STICKY read %h %s, expected %h", value, name, want));

    want = waiting ? {1'b1, 17'd0, wait_number, 1'b0, 7'(wait_local)} : 32'd0;
    expect_register(WAIT_STATUS, want, "WAIT_STATUS", name);
    read_register(WAIT_CYCLES, value);
    if ($isunknown(value) || (waiting ? value == 0 : value != 0))
      fail($sformatf("WAIT_CYCLES read %h %s, with %s waiting", value, name, waiting ? "a completion" : "none"));

    expect_register(ACCEPT_COUNT, accept_total, "ACCEPT_COUNT", name);
    expect_register(RELEASE_COUNT, release_total, "RELEASE_COUNT", name);
    expect_register(DUPLICATE_COUNT, duplicate_total, "DUPLICATE_COUNT", name);
    expect_register(STALE_COUNT, stale_total, "STALE_COUNT", name);
    expect_register(DISABLED_COUNT, disabled_total, "DISABLED_COUNT", name);
    expect_register(UNIMPL_COUNT, unimplemented_total, "UNIMPL_COUNT", name);

    read_register(CONFLICT_COUNT, value);
    if ((conflicts == NO_CONFLICT && value !== 0) || (conflicts == SOME_CONFLICT && value == 0))
      fail($sformatf("CONFLICT_COUNT read %h %s", value, name));
  endtask

  task automatic apply_reset();
    @(negedge core_clk);
    hold_output = 1;
    out_ready = 0;
    traffic_on = 0;
    random_ready = 0;
    rst_n = 0;
    epoch++;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1;
    model_reset();
    cycles(4);
    hold_output = 0;
  endtask

  task automatic discover_domains();
    logic [31:0] value;

    for (int word = 0; word < 3; word++) begin
      read_register(DOMAIN_ENABLE + 12'(word), value);
      if (value !== 32'hFFFF_FFFF)
        fail($sformatf("DOMAIN_ENABLE[%0d] read %h after reset", word, value));
    end
    read_register(DOMAIN_ENABLE + 12'd3, value);
    case (value)
      32'h0000_00FF: domains = 104;
      32'hFFFF_FFFF: domains = 128;
      default: begin
        fail($sformatf("DOMAIN_ENABLE[3] read %h after reset, neither part's value", value));
        domains = 104;
      end
    endcase
    $display("NOTE %0d domains implemented", domains);
  endtask

  // every register at its reset value, and nothing released
  task automatic check_reset_state(string name);
    @(negedge core_clk);
    #0.02;
    if (out_valid !== 0 || in_ready !== 1)
      fail($sformatf("out_valid %b, in_ready %b %s", out_valid, in_ready, name));
    check_domains(name);
    check_status(NO_CONFLICT, name);
    for (int local_index = 0; local_index < domains; local_index++)
      if (released[local_index] != 0)
        fail($sformatf("local %0d released %0d descriptors %s", local_index, released[local_index], name));
  endtask

  // sequence 0 of every domain, in random order, each released once
  task automatic release_every_domain(string name);
    int order [$];

    for (int local_index = 0; local_index < domains; local_index++)
      order.push_back(local_index);
    order.shuffle();
    foreach (order[index])
      send(order[index], 0);
    wait_idle(name);
    cycles(40);
    for (int local_index = 0; local_index < domains; local_index++) begin
      if (released[local_index] != 1)
        fail($sformatf("local %0d released %0d descriptors for sequence 0 %s", local_index, released[local_index], name));
      next_send[local_index] = 1;
    end
    check_domains({"with sequence 0 released ", name});
    check_status(ANY_CONFLICT, {"with sequence 0 released ", name});
  endtask

  // the expected sequence each domain is restarted at, never 0 and at most 55 so that 8 more
  // stay clear of 0
  function automatic bit [5:0] start_of(int local_index);
    return 6'(1 + (local_index * 29) % 55);
  endfunction

  // domains at l mod 4 = 1 with no slot held, used once each
  function automatic int take_spare(ref int spare [$]);
    if (spare.size() == 0) begin
      fail("no domain left at l mod 4 = 1");
      return 1;
    end
    return spare.pop_front();
  endfunction

  task automatic run_every_domain();
    int          spare [$];
    int          first;
    int          second;
    int          late;
    bit [31:0]   mask;
    logic [31:0] value;
    bit          conflicted;
    int          bank;
    int          offset;

    check_reset_state("after the first reset");

    // every domain restarted at an expected sequence of its own, never 0
    for (int local_index = 0; local_index < domains; local_index++) begin
      write_control(local_index, 0, 0);
      write_control(local_index, 1, start_of(local_index));
    end

    // l mod 4 = 3 restarted again through DOMAIN_ENABLE, 8 on
    for (int word = 0; word < 4; word++) begin
      mask = 0;
      for (int bit_index = 0; bit_index < 32; bit_index++)
        mask[bit_index] = (32 * word + bit_index) % 4 == 3;
      write_enable_word(word, model_enable_word(word) & ~mask);
      write_enable_word(word, model_enable_word(word) | mask);
    end

    // one release from each domain at l mod 4 = 1
    for (int local_index = 1; local_index < domains; local_index += 4) begin
      send(local_index, expected[local_index]);
      spare.push_back(local_index);
    end
    wait_idle("on the first releases");

    // A forced bank conflict. The second completion is written to the bank that the first one's
    // grant reads, and the gap between them is swept until CONFLICT is set.
    conflicted = 0;
    for (int gap = 0; gap < 6 && !conflicted; gap++) begin
      first = take_spare(spare);
      bank = (expected[first] + first) % 8;
      do begin
        second = take_spare(spare);
        offset = (bank - expected[second] - second) & 7;
      end while (offset == 0);
      send(first, expected[first]);
      @(negedge core_clk);
      while (input_queue.size() != 0 || in_valid)
        @(negedge core_clk);
      repeat (gap) @(negedge core_clk);
      send(second, expected[second] + 6'(offset));
      wait_idle("on a forced conflict");
      read_register(STICKY, value);
      conflicted = value[4];
      if (conflicted)
        $display("NOTE bank conflict forced with a gap of %0d cycles", gap);
    end
    if (!conflicted)
      fail("no bank conflict forced");

    // held slots, above the expected sequence so that none is released
    for (int local_index = 0; local_index < domains; local_index++) begin
      if (local_index % 4 == 1)
        continue;
      send(local_index, expected[local_index] + 6'(1 + (local_index / 4) % 7));
      if (local_index % 4 == 3)
        send(local_index, expected[local_index] + 6'(1 + (local_index / 4 + 3) % 7));
    end
    wait_idle("on the held slots");

    // l mod 4 = 0 disabled, which drops the slot it holds
    for (int local_index = 0; local_index < domains; local_index += 4)
      write_control(local_index, 0, 0);

    // one event of each kind
    send(2, expected[2] + 6'(1 + (2 / 4) % 7));
    late = take_spare(spare);
    send(late, expected[late] - 6'd1);
    send(0, 6'd9);
    if (domains < 128) begin
      send(domains, 0);
      send(127, 0);
    end
    wait_idle("on the events");

    // descriptors left in the output queue, granted while out_ready is low
    hold_output = 1;
    repeat (STUFFED) begin
      late = take_spare(spare);
      send(late, expected[late]);
    end
    wait_idle("on the stuffed output queue");
    if (out_valid !== 1)
      fail("no descriptor waits at the output before the reset");

    // a completion waiting beyond the window when the reset comes
    late = take_spare(spare);
    send(late, expected[late] + 6'd20);
    wait_idle("on a completion beyond the window");

    check_domains("before the reset");
    check_status(SOME_CONFLICT, "before the reset");
    $display("NOTE before the reset: %0d accepted, %0d released, %0d duplicate, %0d stale, %0d disabled, %0d unimplemented, local %0d waits",
             accept_total, release_total, duplicate_total, stale_total, disabled_total, unimplemented_total, wait_local);

    apply_reset();
    check_reset_state("after the reset");
    release_every_domain("after the reset");
  endtask

  task automatic wait_drained(string name);
    int  waited = 0;
    bit  busy = 1;

    while (busy && waited < 4000) begin
      @(negedge core_clk);
      waited++;
      busy = input_queue.size() != 0 || in_valid;
      for (int local_index = 0; local_index < domains; local_index++)
        if (released[local_index] != next_send[local_index])
          busy = 1;
    end
    if (busy)
      fail($sformatf("traffic not drained %s", name));
    cycles(30);
  endtask

  task automatic run_reset_in_traffic();
    int length;

    check_reset_state("after the first reset");
    for (int round = 1; round <= RESETS; round++) begin
      traffic_on = 1;
      random_ready = 1;
      load = $urandom_range(30, 100);
      length = $urandom_range(300, 1500);
      repeat (length) @(negedge core_clk);
      $display("NOTE reset %0d after %0d cycles of traffic at %0d%% load, %0d descriptors released", round, length, load, release_total);
      apply_reset();
      check_reset_state($sformatf("after reset %0d in traffic", round));
      release_every_domain($sformatf("after reset %0d in traffic", round));
    end

    // the last run of traffic drained in full
    traffic_on = 1;
    random_ready = 1;
    load = 100;
    repeat (1000) @(negedge core_clk);
    traffic_on = 0;
    random_ready = 0;
    wait_drained("at the end");
    check_domains("with the traffic drained");
    check_status(ANY_CONFLICT, "with the traffic drained");
  endtask

  initial begin
    #1000000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($urandom(seed));
    #0.1;
    hold_output = 1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1;
    cycles(4);
    hold_output = 0;
    discover_domains();
    model_reset();
    case (test)
      "every_domain":     run_every_domain();
      "reset_in_traffic": run_reset_in_traffic();
      default:            fail($sformatf("no run named %s", test));
    endcase
    cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
