`timescale 1ns/1ps

module rob_slice_revision_tb;

  import rob_model_pkg::*;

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
      test = "edges";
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
  logic [5:0]  scan_in = 0;
  wire  [5:0]  scan_out;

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
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int errors = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // slice 0 of the model stands for the slice, so domain = 4 * local index
  rob_model model = new(128);

  bit          judge = 0;
  bit [79:0]   input_queue [$];
  bit          offer_taken = 0;
  bit          waiting = 0;
  int          released = 0;

  // aligned generator for colliding traffic
  bit          generate_aligned = 0;
  int          active [$];
  int unsigned dispatched [512];
  int          aligned_pointer = 0;

  function int domain_of(int local_index);
    return local_index * 4;
  endfunction

  function bit [63:0] send(int domain, bit [5:0] number);
    bit [63:0] word;

    word = make_descriptor(domain, number);
    input_queue.push_back(make_completion(domain, number, word));
    return word;
  endfunction

  function void dispatch();
    int domain;

    if (generate_aligned && input_queue.size() < 2) begin
      domain = active[aligned_pointer];
      if (dispatched[domain] - model.retired[domain] < 8) begin
        void'(send(domain, 6'(dispatched[domain])));
        dispatched[domain]++;
        aligned_pointer = (aligned_pointer + 1) % active.size();
      end
    end
  endfunction

  function void generator_sync();
    for (int domain = 0; domain < 512; domain++) begin
      dispatched[domain] = model.expected[domain];
      model.retired[domain] = model.expected[domain];
    end
    aligned_pointer = 0;
  endfunction

  // every completion of these runs is in its window, so none waits
  function void take(bit [79:0] word);
    outcome_t outcome;

    outcome = model.complete(int'(word[78:70]), word[69:64], word[63:0]);
    if (outcome == WAITING && !waiting) begin
      waiting = 1;
      fail("a completion waits beyond its window");
    end
  endfunction

  // ports driven and sampled just after the falling edge, as in rob_slice_tb; offers are made at
  // every cycle and the output is always ready, so the stimulus is the same after every reset
  always @(negedge core_clk) begin
    #0.01;
    dispatch();
    if (!rst_n)
      in_valid = 0;
    else if (in_valid && !offer_taken)
      in_valid = 1;
    else if (input_queue.size() > 0) begin
      in_valid = 1;
      in_local = input_queue[0][78:72];
      in_seq = input_queue[0][69:64];
      in_desc = input_queue[0][63:0];
    end else
      in_valid = 0;
    offer_taken = 0;

    if (judge && rst_n) begin
      if (out_valid === 1 && out_ready) begin
        released++;
        if (!model.egress(0, out_desc))
          fail(model.last_error);
      end
      if (in_valid && in_ready === 1) begin
        take(input_queue[0]);
        void'(input_queue.pop_front());
        offer_taken = 1;
      end
    end
  end

  // register bus, as rob_slice_tb drives it: rb_req for one cycle, rb_ack 2 to 8 cycles later
  bit [31:0] rb_result;

  task automatic rb_access(bit write, bit [11:0] address, bit [31:0] data);
    int waited;

    @(negedge core_clk);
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
    rb_result = rb_rdata;
    if (rb_ack !== 1)
      fail($sformatf("no rb_ack for address %h", address));
    else if (waited < 2 || waited > 8)
      fail($sformatf("rb_ack %0d cycles after rb_req for address %h", waited, address));
    else if (write && rb_result !== 0)
      fail($sformatf("write to %h returned %h", address, rb_result));
    @(negedge core_clk);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, string name);
    rb_access(0, address, 0);
    if (rb_result !== value)
      fail($sformatf("%s (%h) read %h, expected %h", name, address, rb_result, value));
  endtask

  task automatic expect_state(string name);
    expect_register('h100, model.sticky_value(0), $sformatf("STICKY %s", name));
    expect_register('h109, model.conflict_count[0], $sformatf("CONFLICT_COUNT %s", name));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    int waited;

    waited = 0;
    while (input_queue.size() > 0 || in_valid || model.outstanding() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("not idle after 4000 cycles, %0d descriptors due", model.outstanding()));
        for (int domain = 0; domain < 512; domain++)
          model.release_uncertain(domain);
        input_queue.delete();
        generate_aligned = 0;
        return;
      end
    end
    cycles(16);
  endtask

  task automatic reset_slice();
    @(negedge core_clk);
    rst_n = 0;
    generate_aligned = 0;
    input_queue.delete();
    for (int domain = 0; domain < 512; domain++)
      model.release_uncertain(domain);
    repeat (6) @(negedge core_clk);
    rst_n = 1;
    model.reset();
    waiting = 0;
    generator_sync();
    cycles(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // the forced conflict: local 0 and local 8 share bank (sequence + local) mod 8 at sequence 0;
  // local 0's completion is followed GAP cycles later by local 8's, whose write waits for the read
  // of local 0's descriptor in that bank. Found with +test=explore; checked to be exactly one.
  localparam int GAP = 2;
  localparam int SWEEP = 12;

  // kinds of access
  localparam int NONE = 0;
  localparam int READ_STICKY = 1;
  localparam int READ_COUNT = 2;
  localparam int WRITE_STICKY = 3;
  localparam int WRITE_COUNT = 4;

  // from a fresh reset: the two completions, and one access whose rb_req is high in cycle 'at'
  // after the first completion is offered
  task automatic forced_conflict(int gap, int kind, int at, bit [31:0] data, output bit [31:0] result);
    bit [11:0] address;

    reset_slice();
    address = (kind == READ_COUNT || kind == WRITE_COUNT) ? 12'h109 : 12'h100;
    result = 0;
    @(negedge core_clk);
    fork
      begin
        void'(send(domain_of(0), 0));
        repeat (gap) @(negedge core_clk);
        void'(send(domain_of(8), 0));
      end
      if (kind != NONE) begin
        // rb_access waits for one falling edge before it raises rb_req
        repeat (at) @(negedge core_clk);
        rb_access(kind == WRITE_STICKY || kind == WRITE_COUNT, address, data);
        result = rb_result;
      end
    join
    wait_idle();
  endtask

  // exactly one conflict from the stimulus alone, counted and sticky
  task automatic check_one_conflict();
    bit [31:0] result;

    forced_conflict(GAP, NONE, 0, 0, result);
    model.conflict(0);
    expect_state("after the forced conflict");
  endtask

  task automatic run_explore();
    bit [31:0] result;

    for (int gap = 0; gap < 6; gap++) begin
      forced_conflict(gap, NONE, 0, 0, result);
      rb_access(0, 'h109, 0);
      $display("NOTE gap %0d: %0d conflicts", gap, rb_result);
    end
  endtask

  task automatic run_edges();
    bit [31:0] sticky_seen [SWEEP];
    bit [31:0] count_seen [SWEEP];
    bit [31:0] result;
    int set_at;
    int count_at;

    check_one_conflict();

    // reads swept over the conflict: each sees the state after the edge at which its write would act
    set_at = -1;
    count_at = -1;
    for (int at = 0; at < SWEEP; at++) begin
      forced_conflict(GAP, READ_STICKY, at, 0, result);
      sticky_seen[at] = result;
      forced_conflict(GAP, READ_COUNT, at, 0, result);
      count_seen[at] = result;
      if (sticky_seen[at] !== 32'h0 && sticky_seen[at] !== 32'h10)
        fail($sformatf("STICKY read %h at cycle %0d of the forced conflict, expected 0 or 10", sticky_seen[at], at));
      if (count_seen[at] !== 32'h0 && count_seen[at] !== 32'h1)
        fail($sformatf("CONFLICT_COUNT read %h at cycle %0d of the forced conflict, expected 0 or 1", count_seen[at], at));
      if (sticky_seen[at] === 32'h10 && set_at < 0)
        set_at = at;
      if (count_seen[at] === 32'h1 && count_at < 0)
        count_at = at;
      if (set_at >= 0 && sticky_seen[at] !== 32'h10)
        fail($sformatf("STICKY read %h at cycle %0d, after CONFLICT was seen at cycle %0d", sticky_seen[at], at, set_at));
      if (count_at >= 0 && count_seen[at] !== 32'h1)
        fail($sformatf("CONFLICT_COUNT read %h at cycle %0d, after it counted at cycle %0d", count_seen[at], at, count_at));
    end
    $display("NOTE CONFLICT first read at access cycle %0d, CONFLICT_COUNT at %0d", set_at, count_at);
    if (set_at < 1 || count_at < 1 || set_at + 2 > SWEEP) begin
      fail($sformatf("the sweep does not cover the conflict: CONFLICT at %0d, CONFLICT_COUNT at %0d", set_at, count_at));
      return;
    end
    // CONFLICT is set at the edge that ends the conflict cycle, one edge before CONFLICT_COUNT counts
    if (count_at != set_at + 1)
      fail($sformatf("CONFLICT first read at access cycle %0d and CONFLICT_COUNT at %0d: expected it one edge earlier",
                     set_at, count_at));

    // a write of 1 to bit 4 at each edge around the conflict: on or before its edge the conflict wins
    for (int at = set_at - 2; at <= set_at + 2; at++) begin
      forced_conflict(GAP, WRITE_STICKY, at, 32'h10, result);
      model.sticky[0] = (at <= set_at) ? 5'h10 : 5'h00;
      model.conflict_count[0] = 1;
      expect_state($sformatf("after a write of 0x10 at access cycle %0d, CONFLICT set at %0d", at, set_at));
    end
    forced_conflict(GAP, WRITE_STICKY, set_at + 1, 32'hFFFF_FFFF, result);
    model.sticky[0] = 0;
    model.conflict_count[0] = 1;
    expect_state($sformatf("after a write of all ones at access cycle %0d", set_at + 1));

    // a write of 0 to bit 4 keeps it, at the conflict's edge and after it
    for (int at = set_at; at <= set_at + 1; at++) begin
      forced_conflict(GAP, WRITE_STICKY, at, 32'hFFFF_FFEF, result);
      model.sticky[0] = 5'h10;
      model.conflict_count[0] = 1;
      expect_state($sformatf("after a write of 0xFFFFFFEF at access cycle %0d", at));
    end

    // CONFLICT_COUNT cleared around the conflict, on its edge and on the count's: CONFLICT is set.
    // A clear on the conflict's edge acts in the cycle of the event, which the counter sees as
    // before the write, and one on the next edge acts in the cycle in which it counts: both read 0
    // afterwards (revision 0x01 behaviour of every counter), while CONFLICT stays set
    for (int at = set_at - 2; at <= set_at + 2; at++) begin
      forced_conflict(GAP, WRITE_COUNT, at, 32'h0, result);
      model.sticky[0] = 5'h10;
      model.conflict_count[0] = (at < set_at) ? 1 : 0;
      expect_state($sformatf("after a clear of CONFLICT_COUNT at access cycle %0d, CONFLICT set at %0d", at, set_at));
    end

    // a write of 1 after the conflict clears it, and core reset clears it
    forced_conflict(GAP, NONE, 0, 0, result);
    model.conflict(0);
    expect_state("after the forced conflict once more");
    rb_access(1, 'h100, 32'h10);
    model.sticky_write(0, 32'h10);
    expect_state("after a write of 0x10");
    forced_conflict(GAP, NONE, 0, 0, result);
    model.conflict(0);
    expect_state("before a core reset");
    reset_slice();
    expect_state("after a core reset");
  endtask

  // colliding traffic: CONFLICT follows CONFLICT_COUNT after every clear
  task automatic collide(int length);
    active.delete();
    for (int local_index = 0; local_index <= 88; local_index += 8)
      active.push_back(domain_of(local_index));
    generator_sync();
    generate_aligned = 1;
    cycles(length);
    generate_aligned = 0;
    wait_idle();
  endtask

  task automatic run_traffic();
    bit [31:0] count;
    int        clears;

    expect_state("after reset");
    for (int round = 0; round < 3; round++) begin
      collide(300);
      rb_access(0, 'h109, 0);
      count = rb_result;
      if (count == 0)
        fail("CONFLICT_COUNT is 0 after colliding traffic");
      model.conflicts_seen(0, count);
      expect_state($sformatf("after colliding traffic, round %0d", round));
      rb_access(1, 'h100, 32'h0F);
      model.sticky_write(0, 32'h0F);
      expect_state("after a write of 0x0F");
      rb_access(1, 'h100, 32'h1F);
      model.sticky_write(0, 32'h1F);
      expect_state("after a write of 0x1F");
    end

    // traffic while CONFLICT_COUNT is cleared every few cycles: CONFLICT still set
    fork
      collide(300);
      begin
        clears = 0;
        while (generate_aligned || clears == 0) begin
          rb_access(1, 'h109, 32'hFFFF_FFFF);
          clears++;
        end
      end
    join
    rb_access(1, 'h109, 0);
    model.conflict_count[0] = 0;
    model.sticky[0][4] = 1;
    expect_state($sformatf("after colliding traffic with %0d clears of CONFLICT_COUNT", clears));

    // traffic while bit 4 is cleared every few cycles, then a clear when idle leaves 0
    fork
      collide(300);
      begin
        clears = 0;
        while (generate_aligned || clears == 0) begin
          rb_access(1, 'h100, 32'h10);
          clears++;
        end
      end
    join
    rb_access(0, 'h109, 0);
    model.conflicts_seen(0, rb_result);
    rb_access(1, 'h100, 32'h10);
    model.sticky_write(0, 32'h10);
    expect_state("after a clear when idle");

    // core reset in mid-traffic
    collide(300);
    rb_access(0, 'h109, 0);
    model.conflicts_seen(0, rb_result);
    expect_state("before a core reset");
    fork
      begin
        active.delete();
        for (int local_index = 0; local_index <= 88; local_index += 8)
          active.push_back(domain_of(local_index));
        generator_sync();
        generate_aligned = 1;
      end
      begin
        cycles(100);
        reset_slice();
      end
    join
    expect_state("after a core reset in mid-traffic");
  endtask

  initial begin
    #300000;
    fail("watchdog: run did not finish");
    $display("REVISION FAIL");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($urandom(seed));
    #0.1;
    rst_n = 0;
    repeat (8) @(negedge core_clk);
    rst_n = 1;
    model.reset();
    cycles(4);
    judge = 1;
    case (test)
      "explore": run_explore();
      "edges":   run_edges();
      "traffic": run_traffic();
      default:   fail($sformatf("no run named %s", test));
    endcase
    wait_idle();
    if (model.outstanding() != 0)
      fail($sformatf("%0d descriptors never left", model.outstanding()));
    if (errors == 0) begin
      $display("REVISION 0x02 slice %s: PASS", test);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("REVISION 0x02 slice %s: FAIL (%0d errors)", test, errors);
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
