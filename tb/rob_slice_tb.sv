`timescale 1ns/1ps

module rob_slice_tb;

  import rob_model_pkg::*;

  localparam int ALWAYS = 0;
  localparam int TOGGLE = 1;
  localparam int RANDOM = 2;
  localparam int FORCED = 3;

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
      test = "stream";
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  logic        in_valid = 0;
  wire         in_ready;
  logic [6:0]  in_local = 0;
  logic [5:0]  in_seq = 0;
  logic [63:0] in_desc = 0;
  wire         out_valid;
  logic        out_ready = 0;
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
  endfunction

  // slice 0 of the model stands for the slice, so domain = 4 * local index
  rob_model model = new(128);

  int          cycle = 0;
  bit          judge = 0;
  bit [79:0]   input_queue [$];
  bit          offer_taken = 0;
  int          offer_percent = 100;
  int          ready_mode = ALWAYS;
  int          ready_percent = 50;
  bit          ready_forced = 1;
  int          released = 0;
  int          bubbles = 0;
  bit          count_bubbles = 0;
  int          sent_cycle [bit [63:0]];
  int          latency_seen = -1;
  bit          waiting = 0;
  bit [79:0]   backlog [$];
  bit          uncertain = 0;
  int          uncertain_sent = 0;

  bit          record_order = 0;
  int          release_order [$];

  int          fall_edges = 0;
  int          rise_edges = 1000;
  bit          pin_last = 0;

  // generator: local indices in use, each at most 8 sequences past its last release
  bit          generate_random = 0;
  bit          generate_aligned = 0;
  bit          generate_spread = 0;
  int          active [$];
  int unsigned dispatched [512];
  int          pool_domain [$];
  bit [5:0]    pool_number [$];
  int          aligned_pointer = 0;

  function int domain_of(int local_index);
    return local_index * 4;
  endfunction

  function void take(bit [79:0] word);
    outcome_t outcome;

    if (uncertain) begin
      uncertain_sent++;
      return;
    end
    if (waiting) begin
      backlog.push_back(word);
      return;
    end
    outcome = model.complete(int'(word[78:70]), word[69:64], word[63:0]);
    if (outcome == WAITING) begin
      waiting = 1;
      backlog.push_front(word);
    end
  endfunction

  function void retry();
    bit [79:0] word;

    while (backlog.size() > 0) begin
      word = backlog[0];
      model.waiting[0] = 0;
      if (model.complete(int'(word[78:70]), word[69:64], word[63:0]) == WAITING) begin
        waiting = 1;
        return;
      end
      void'(backlog.pop_front());
    end
    waiting = 0;
  endfunction

  function void dispatch();
    int domain;

    if (generate_random) begin
      foreach (active[index]) begin
        domain = active[index];
        while (dispatched[domain] - model.retired[domain] < 8) begin
          pool_domain.push_back(domain);
          pool_number.push_back(6'(dispatched[domain]));
          dispatched[domain]++;
        end
      end
    end
    if (input_queue.size() == 0 && pool_domain.size() > 0)
      pick();
    if (generate_aligned && input_queue.size() < 2) begin
      domain = active[aligned_pointer];
      if (dispatched[domain] - model.retired[domain] < 8) begin
        void'(send(domain, 6'(dispatched[domain])));
        dispatched[domain]++;
        aligned_pointer = (aligned_pointer + 1) % active.size();
      end
    end
    if (generate_spread && input_queue.size() < 2) begin
      domain = active[$urandom_range(active.size() - 1)];
      if (dispatched[domain] - model.retired[domain] < 8) begin
        void'(send(domain, 6'(dispatched[domain])));
        dispatched[domain]++;
      end
    end
  endfunction

  function void pick();
    int index;
    int last;

    index = $urandom_range(pool_domain.size() - 1);
    last = pool_domain.size() - 1;
    void'(send(pool_domain[index], pool_number[index]));
    pool_domain[index] = pool_domain[last];
    pool_number[index] = pool_number[last];
    void'(pool_domain.pop_back());
    void'(pool_number.pop_back());
  endfunction

  // dispatched sequences still in the pool are sent, so no window is left with a gap
  function void generator_stop();
    generate_random = 0;
    generate_aligned = 0;
    generate_spread = 0;
  endfunction

  function void generator_flush();
    generator_stop();
    pool_domain.delete();
    pool_number.delete();
  endfunction

  function void generator_sync();
    for (int domain = 0; domain < 512; domain++) begin
      dispatched[domain] = model.expected[domain];
      model.retired[domain] = model.expected[domain];
    end
    aligned_pointer = 0;
  endfunction

  function void set_active(int first_local, int last_local, int step = 1);
    active.delete();
    for (int local_index = first_local; local_index <= last_local; local_index += step)
      active.push_back(domain_of(local_index));
  endfunction

  function bit [63:0] send(int domain, bit [5:0] number);
    bit [63:0] word;

    word = make_descriptor(domain, number);
    input_queue.push_back(make_completion(domain, number, word));
    return word;
  endfunction

  // reset as the slice sees it: rst_n is registered inside
  always @(posedge core_clk) begin
    if (!rst_n)
      fall_edges = pin_last ? 1 : fall_edges + 1;
    else
      rise_edges = pin_last ? rise_edges + 1 : 1;
    pin_last = rst_n;
    if (!judge && !rst_n && fall_edges >= 3)
      judge = 1;
    cycle++;
  end

  // ports are driven and sampled just after the falling edge, so the values seen are the ones
  // that the next rising edge takes
  always @(negedge core_clk) begin
    #0.01;
    dispatch();

    if (!rst_n)
      in_valid = 0;
    else if (in_valid && !offer_taken)
      in_valid = 1;
    else if (input_queue.size() > 0 && $urandom_range(99) < offer_percent) begin
      in_valid = 1;
      in_local = input_queue[0][78:72];
      in_seq = input_queue[0][69:64];
      in_desc = input_queue[0][63:0];
    end else
      in_valid = 0;
    offer_taken = 0;

    case (ready_mode)
      ALWAYS: out_ready = 1;
      TOGGLE: out_ready = !out_ready;
      RANDOM: out_ready = ($urandom_range(99) < ready_percent);
      default: out_ready = ready_forced;
    endcase

    if (judge) begin
      if ((!pin_last && fall_edges >= 2) || (pin_last && rise_edges <= 1)) begin
        if (in_ready !== 0)
          fail("in_ready high during reset");
        if (out_valid !== 0)
          fail("out_valid high during reset");
        if (rb_ack !== 0)
          fail("rb_ack high during reset");
      end
      if (in_ready !== 0 && in_ready !== 1 || out_valid !== 0 && out_valid !== 1)
        fail("unknown in_ready or out_valid after reset");

      if (out_valid === 1 && out_ready) begin
        released++;
        if (sent_cycle.exists(out_desc))
          latency_seen = cycle - sent_cycle[out_desc];
        if (!model.egress(0, out_desc))
          fail(model.last_error);
        if (record_order)
          release_order.push_back(descriptor_domain(out_desc) / 4);
      end else if (count_bubbles && out_ready) begin
        bubbles++;
      end

      if (in_valid && in_ready === 1) begin
        sent_cycle[in_desc] = cycle;
        take(input_queue[0]);
        void'(input_queue.pop_front());
        offer_taken = 1;
      end
    end
  end

  // register bus: one access at a time, rb_ack one cycle, 2 to 8 cycles after rb_req
  bit [31:0] rb_result;
  bit        rb_pending = 0;
  bit        ack_last = 0;

  always @(negedge core_clk) begin
    if (judge) begin
      if (rb_ack !== 0 && rb_ack !== 1)
        fail("rb_ack unknown after reset");
      if (rb_ack === 1 && (!rb_pending || ack_last))
        fail("rb_ack without a request or longer than one cycle");
    end
    ack_last = (rb_ack === 1);
  end

  task automatic rb_access(bit write, bit [11:0] address, bit [31:0] data);
    int waited;

    @(negedge core_clk);
    #0.02;
    rb_req = 1;
    rb_write = write;
    rb_addr = address;
    rb_wdata = data;
    rb_pending = 1;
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
    rb_pending = 0;
    if (rb_ack !== 1)
      fail($sformatf("no rb_ack for address %h", address));
    else if (waited < 2 || waited > 8)
      fail($sformatf("rb_ack %0d cycles after rb_req for address %h", waited, address));
    @(negedge core_clk);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, string name);
    rb_access(0, address, 0);
    if (rb_result !== value)
      fail($sformatf("%s (%h) read %h, expected %h", name, address, rb_result, value));
  endtask

  function bit [31:0] domain_ctrl_value(int domain);
    return {8'd0, model.enable[domain] ? model.held[domain] : 8'd0, 2'd0, model.expected[domain], 7'd0, model.enable[domain]};
  endfunction

  task automatic expect_domain(int domain);
    expect_register(12'(model.local_of(domain)), domain_ctrl_value(domain), $sformatf("DOMAIN_CTRL[%0d]", model.local_of(domain)));
  endtask

  // the model moves first, because the write acts before rb_ack returns
  task automatic set_domain_ctrl(int domain, bit enable, bit [5:0] load);
    model.set_enable(domain, enable, load);
    if (!enable && waiting && int'(backlog[0][78:70]) == domain) begin
      void'(backlog.pop_front());
      model.discard_waiting(0);
      waiting = 0;
    end
    retry();
    rb_access(1, 12'(model.local_of(domain)), {18'd0, load, 7'd0, enable});
  endtask

  task automatic expect_counters();
    expect_register('h100, {28'd0, model.sticky[0]}, "STICKY");
    expect_register('h103, model.accept_count[0], "ACCEPT_COUNT");
    expect_register('h104, model.release_count[0], "RELEASE_COUNT");
    expect_register('h105, model.duplicate_count[0], "DUPLICATE_COUNT");
    expect_register('h106, model.stale_count[0], "STALE_COUNT");
    expect_register('h107, model.disabled_count[0], "DISABLED_COUNT");
    expect_register('h108, model.unimpl_count[0], "UNIMPL_COUNT");
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function bit input_idle();
    return input_queue.size() == 0 && !in_valid && pool_domain.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 4000);
    int waited;

    waited = 0;
    while (!(input_idle() && model.outstanding() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles, %0d descriptors due", limit, model.outstanding()));
        for (int domain = 0; domain < 512; domain++)
          if (model.due[domain].size() > 0) begin
            $display("  local %0d: %0d due, expected %0d", domain / 4, model.due[domain].size(), model.expected[domain]);
            model.release_uncertain(domain);
          end
        input_queue.delete();
        generator_flush();
        return;
      end
    end
    cycles(16);
  endtask

  task automatic wait_sent();
    while (!input_idle())
      @(posedge core_clk);
    cycles(4);
  endtask

  task automatic reset_slice(int length);
    @(negedge core_clk);
    rst_n = 0;
    generator_flush();
    input_queue.delete();
    for (int domain = 0; domain < 512; domain++)
      model.release_uncertain(domain);
    repeat (length) @(negedge core_clk);
    rst_n = 1;
    model.reset();
    waiting = 0;
    backlog.delete();
    generator_sync();
  endtask

  task automatic discover_domains();
    int implemented;

    implemented = 0;
    for (int index = 0; index < 4; index++) begin
      rb_access(0, 12'('h080 + index), 0);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if (rb_result[bit_index] === 1)
          implemented++;
    end
    if (implemented < 96 || implemented > 128)
      fail($sformatf("%0d domains enabled after reset", implemented));
    model.domains = implemented;
    model.reset();
  endtask

  // release order between domains from a known last grant
  task automatic check_round_robin(int last_local, int members);
    int pending [128];
    int chosen [$];
    bit [79:0] words [$];
    int candidate;
    int domain;
    int leading;
    int pointer;
    int next;
    int total;

    for (int local_index = 0; local_index < 128; local_index++)
      pending[local_index] = 0;
    ready_mode = FORCED;
    ready_forced = 0;

    // one domain fills the output queue, and the rest of its window stays ready
    domain = domain_of(last_local);
    for (int number = 0; number < 8; number++)
      void'(send(domain, model.expected[domain] + 6'(number)));
    wait_sent();
    cycles(20);

    // the others become ready while nothing can be granted, sent in random order
    while (chosen.size() < members) begin
      candidate = $urandom_range(model.domains - 1);
      if (candidate != last_local && pending[candidate] == 0) begin
        pending[candidate] = $urandom_range(1, 3);
        chosen.push_back(candidate);
      end
    end
    foreach (chosen[index])
      for (int number = 0; number < pending[chosen[index]]; number++) begin
        domain = domain_of(chosen[index]);
        words.push_back(make_completion(domain, model.expected[domain] + 6'(number), 0));
      end
    words.shuffle();
    foreach (words[index])
      void'(send(int'(words[index][78:70]), words[index][69:64]));
    wait_sent();
    cycles(20);

    release_order.delete();
    record_order = 1;
    ready_forced = 1;
    wait_idle();
    record_order = 0;
    ready_mode = ALWAYS;

    leading = 0;
    while (leading < release_order.size() && release_order[leading] == last_local)
      leading++;
    if (leading == 0 || leading > 8) begin
      fail($sformatf("round robin from local %0d: %0d releases of it lead", last_local, leading));
      return;
    end
    pending[last_local] = 8 - leading;
    total = 0;
    foreach (pending[index])
      total += pending[index];
    if (release_order.size() != leading + total)
      fail($sformatf("round robin from local %0d: %0d releases, expected %0d", last_local, release_order.size(), leading + total));
    pointer = last_local;
    for (int position = leading; position < release_order.size(); position++) begin
      next = -1;
      for (int step = 1; step <= 128 && next < 0; step++)
        if (pending[(pointer + step) % 128] > 0)
          next = (pointer + step) % 128;
      if (next < 0)
        break;
      if (release_order[position] != next) begin
        fail($sformatf("round robin from local %0d: release %0d is local %0d, expected %0d after %0d",
                       last_local, position, release_order[position], next, pointer));
        break;
      end
      pending[next]--;
      pointer = next;
    end
  endtask

  // every implemented domain: a write beside the grant of the head, to the slot after it and to one further
  // on, then every slot used twice
  task automatic sweep_traffic();
    int domain;
    bit [5:0] first;

    for (int local_index = 0; local_index < model.domains; local_index++) begin
      domain = domain_of(local_index);
      first = model.expected[domain];
      void'(send(domain, first));
      void'(send(domain, first + 2));
      wait_idle();
      void'(send(domain, first + 1));
      for (int number = 3; number < 11; number++)
        void'(send(domain, first + 6'(number)));
      wait_idle();
      for (int number = 11; number < 19; number++)
        void'(send(domain, first + 6'(number)));
      wait_idle();
    end
    for (int local_index = 0; local_index < 128; local_index++)
      expect_domain(domain_of(local_index));
  endtask

  // every implemented domain: held slots lost by a disable, a discard while disabled, a restart at old + 8
  task automatic sweep_disable();
    int domain;
    bit [5:0] first;
    bit [31:0] word;

    // two passes, so every slot is held at some disable
    for (int pass = 0; pass < 2; pass++)
    for (int local_index = 0; local_index < model.domains; local_index++) begin
      domain = domain_of(local_index);
      first = model.expected[domain];
      for (int number = 1; number < 8; number++)
        void'(send(domain, first + 6'(number)));
      wait_sent();
      cycles(8);
      expect_domain(domain);
      set_domain_ctrl(domain, 0, 6'(local_index + 17));
      expect_domain(domain);
      void'(send(domain, first));
      wait_idle();
      rb_access(0, 12'('h080 + local_index / 32), 0);
      word = rb_result;
      if (word[local_index % 32] !== 0)
        fail($sformatf("DOMAIN_ENABLE bit of local %0d still set after a disable", local_index));
      word[local_index % 32] = 1;
      rb_access(1, 12'('h080 + local_index / 32), word);
      model.set_enable(domain, 1, first + 8);
      expect_domain(domain);
      void'(send(domain, first + 9));
      void'(send(domain, first + 8));
      wait_idle();
      expect_domain(domain);
    end
    expect_counters();
  endtask

  // writes that leave an enable at 1, then random enable words, read back word by word
  task automatic sweep_enables();
    bit [31:0] pattern [4];
    int domain;

    for (int local_index = 0; local_index < model.domains; local_index++)
      rb_access(1, 12'(local_index), {18'd0, 6'(model.expected[domain_of(local_index)] + local_index + 3), 7'd0, 1'b1});
    for (int index = 0; index < 4; index++)
      rb_access(1, 12'('h080 + index), 32'hFFFF_FFFF);
    for (int local_index = 0; local_index < 128; local_index++)
      expect_domain(domain_of(local_index));

    for (int round = 0; round < 8; round++) begin
      for (int index = 0; index < 4; index++) begin
        pattern[index] = (round == 6) ? ~(32'd1 << $urandom_range(31)) : $urandom;
        rb_access(1, 12'('h080 + index), pattern[index]);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          domain = domain_of(32 * index + bit_index);
          model.set_enable(domain, pattern[index][bit_index], model.expected[domain] + 8);
        end
      end
      for (int index = 0; index < 4; index++)
        expect_register(12'('h080 + index), enable_word(index), $sformatf("DOMAIN_ENABLE[%0d] after a random write", index));
    end
    for (int index = 0; index < 4; index++) begin
      rb_access(1, 12'('h080 + index), 32'hFFFF_FFFF);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        domain = domain_of(32 * index + bit_index);
        model.set_enable(domain, 1, model.expected[domain] + 8);
      end
    end
    for (int local_index = 0; local_index < 128; local_index++)
      expect_domain(domain_of(local_index));

    // one completion at each expected sequence
    for (int local_index = 0; local_index < model.domains; local_index++)
      void'(send(domain_of(local_index), model.expected[domain_of(local_index)]));
    wait_idle();
  endtask

  function bit [31:0] enable_word(int index);
    bit [31:0] word;

    for (int bit_index = 0; bit_index < 32; bit_index++)
      word[bit_index] = model.enable[domain_of(32 * index + bit_index)];
    return word;
  endfunction

  // runs
  task automatic run_stream();
    int worst;

    // one completion on an idle slice: input transfer to output transfer
    for (int trial = 0; trial < 4; trial++) begin
      latency_seen = -1;
      void'(send(domain_of(trial * 9), 0));
      wait_idle();
      if (latency_seen != 8)
        fail($sformatf("slice latency %0d cycles, expected 8", latency_seen));
    end
    $display("NOTE slice latency %0d cycles", latency_seen);

    // in order on one domain, then on many
    set_active(3, 3);
    generator_sync();
    generate_aligned = 1;
    cycles(300);
    generator_stop();
    wait_idle();
    set_active(0, 40);
    generator_sync();
    generate_aligned = 1;
    cycles(600);
    generator_stop();
    wait_idle();

    // random offers and random output ready
    ready_mode = RANDOM;
    offer_percent = 60;
    set_active(0, 40);
    generator_sync();
    generate_aligned = 1;
    cycles(600);
    generator_stop();
    wait_idle();
    ready_mode = TOGGLE;
    offer_percent = 100;
    generator_sync();
    generate_aligned = 1;
    cycles(400);
    generator_stop();
    ready_mode = ALWAYS;
    wait_idle();

    // release order between domains
    check_round_robin(50, 30);
    check_round_robin(0, 20);
    check_round_robin(model.domains - 1, 20);
    check_round_robin(13, 40);
    check_round_robin($urandom_range(model.domains - 1), 30);

    sweep_traffic();
    expect_counters();
  endtask

  task automatic run_window();
    int domain;
    bit [31:0] first;
    bit [31:0] word;

    // out-of-order fill in every domain, checked under output back-pressure
    set_active(0, model.domains - 1);
    generator_sync();
    generate_random = 1;
    ready_mode = RANDOM;
    ready_percent = 70;
    cycles(1500);
    generator_stop();
    ready_mode = ALWAYS;
    wait_idle();
    expect_counters();

    // each window filled in reverse order, so all 8 slots are held before the release
    for (int local_index = 0; local_index < 8; local_index++)
      for (int number = 7; number >= 0; number--)
        void'(send(domain_of(local_index), model.expected[domain_of(local_index)] + 6'(number)));
    wait_idle();
    expect_counters();

    // duplicate while held, stale at the edge of the range, last slot of the window
    domain = domain_of(20);
    void'(send(domain, model.expected[domain] + 1));
    wait_sent();
    void'(send(domain, model.expected[domain] + 1));
    wait_sent();
    expect_domain(domain);
    void'(send(domain, model.expected[domain]));
    wait_idle();
    void'(send(domain, model.expected[domain] - 1));
    void'(send(domain, model.expected[domain] - 8));
    void'(send(domain, model.expected[domain] + 7));
    wait_idle();
    expect_domain(domain);
    expect_counters();

    // beyond the window: the input holds until the domain is disabled
    domain = domain_of(21);
    void'(send(domain, model.expected[domain] + 8));
    void'(send(domain_of(22), model.expected[domain_of(22)]));
    wait_sent();
    cycles(20);
    if (model.due[domain_of(22)].size() != 0)
      fail("completion behind a waiting one was not seen as held");
    if (in_ready !== 0)
      fail("in_ready high with a full input behind a waiting completion");
    expect_register('h101, {1'b1, 17'd0, model.expected[domain] + 6'd8, 1'b0, 7'd21}, "WAIT_STATUS while waiting");
    rb_access(0, 'h102, 0);
    first = rb_result;
    rb_access(0, 'h102, 0);
    if (rb_result - first < 2)
      fail($sformatf("WAIT_CYCLES %0d then %0d while waiting", first, rb_result));
    set_domain_ctrl(domain, 0, 0);
    wait_idle();
    rb_access(0, 'h102, 0);
    first = rb_result;
    cycles(10);
    expect_register('h102, first, "WAIT_CYCLES after the wait");
    expect_register('h101, {18'd0, model.wait_sequence[0], 1'b0, 7'd21}, "WAIT_STATUS after the wait");
    set_domain_ctrl(domain, 1, 0);

    // a wait that ends by itself: the window moves under it
    domain = domain_of(23);
    for (int number = 0; number < 8; number++)
      void'(send(domain, model.expected[domain] + 6'(number)));
    word = model.expected[domain] + 15;
    void'(send(domain, 6'(word)));
    wait_idle();
    model.sticky[0][3] = 1;
    model.wait_sequence[0] = 6'(word);
    model.wait_local[0] = 23;
    expect_register('h101, {18'd0, 6'(word), 1'b0, 7'd23}, "WAIT_STATUS after a short wait");
    for (int number = 8; number < 15; number++)
      void'(send(domain, 6'(word) - 6'd15 + 6'(number)));
    wait_idle();
    expect_domain(domain);

    // disabled and not implemented
    set_domain_ctrl(domain_of(30), 0, 0);
    void'(send(domain_of(30), 0));
    if (model.domains < 128)
      void'(send(domain_of(model.domains), 0));
    else
      $display("NOTE DOMAINS is 128, completions for domains not implemented are not exercised");
    void'(send(domain_of(127), 0));
    wait_idle();
    set_domain_ctrl(domain_of(30), 1, 0);
    expect_counters();
  endtask

  task automatic run_conflict();
    bit [31:0] conflicts;

    set_active(0, 88, 8);
    generator_sync();
    generate_aligned = 1;
    cycles(800);
    generator_stop();
    wait_idle();
    rb_access(0, 'h109, 0);
    conflicts = rb_result;
    if (conflicts == 0)
      fail("CONFLICT_COUNT is 0 after colliding traffic");
    $display("NOTE %0d conflict cycles", conflicts);

    // back-to-back on one domain, and on domains two apart whose reads meet the writes
    set_active(5, 5);
    generator_sync();
    generate_aligned = 1;
    cycles(300);
    generator_stop();
    wait_idle();
    set_active(0, 14, 2);
    generator_sync();
    generate_random = 1;
    cycles(800);
    generator_stop();
    wait_idle();
    expect_counters();
    rb_access(0, 'h109, 0);
    if (rb_result < conflicts)
      fail("CONFLICT_COUNT went down without a clear");
    rb_access(1, 'h109, 7);
    expect_register('h109, 0, "CONFLICT_COUNT after a clear");
  endtask

  task automatic run_restart();
    int held_domain;
    int flight_domain;
    int word_domain;
    bit [31:0] accepted;
    bit [31:0] discarded;
    bit [31:0] word;

    held_domain = domain_of(2);
    void'(send(held_domain, 1));
    void'(send(held_domain, 2));
    wait_sent();
    void'(send(held_domain, 20));
    wait_sent();
    void'(send(held_domain, 3));
    void'(send(domain_of(7), 0));
    cycles(20);
    expect_register('h101, 32'h8000_1402, "WAIT_STATUS before the restart");
    set_domain_ctrl(held_domain, 0, 6'h3F);
    wait_idle();
    expect_domain(held_domain);
    set_domain_ctrl(held_domain, 1, 8);
    expect_domain(held_domain);
    void'(send(held_domain, 0));
    wait_idle();
    void'(send(held_domain, 8));
    void'(send(held_domain, 9));
    wait_idle();
    void'(send(held_domain, 7));
    wait_idle();
    expect_domain(held_domain);

    // completions arriving around the disable: accepted and lost, or discarded
    flight_domain = domain_of(3);
    void'(send(flight_domain, 0));
    void'(send(flight_domain, 2));
    wait_idle();
    rb_access(0, 'h103, 0);
    accepted = rb_result;
    rb_access(0, 'h107, 0);
    discarded = rb_result;
    for (int number = 3; number < 8; number++)
      void'(send(flight_domain, 6'(number)));
    uncertain = 1;
    uncertain_sent = 0;
    cycles(2);
    set_domain_ctrl(flight_domain, 0, 0);
    wait_sent();
    uncertain = 0;
    rb_access(0, 'h103, 0);
    word = rb_result - accepted;
    rb_access(0, 'h107, 0);
    // a cancelled completion counts as accepted and as discarded, and up to two can be cancelled:
    // the one in the pending register and the one checked at the edge of the disable
    if (word + rb_result - discarded < uncertain_sent || word + rb_result - discarded > uncertain_sent + 2)
      fail($sformatf("%0d completions around the disable, %0d accepted and %0d discarded", uncertain_sent, word, rb_result - discarded));
    model.accept_count[0] += word;
    model.disabled_count[0] += rb_result - discarded;
    expect_domain(flight_domain);

    // restart through DOMAIN_ENABLE
    word_domain = domain_of(5);
    void'(send(word_domain, 0));
    void'(send(word_domain, 2));
    wait_idle();
    rb_access(0, 'h080, 0);
    word = rb_result;
    rb_access(1, 'h080, word & ~32'h28);
    model.set_enable(word_domain, 0, 0);
    model.set_enable(flight_domain, 0, 0);
    expect_domain(word_domain);
    rb_access(1, 'h080, word | 32'h8);
    model.set_enable(word_domain, 1, model.expected[word_domain] + 8);
    model.set_enable(flight_domain, 1, model.expected[flight_domain] + 8);
    expect_domain(word_domain);
    expect_domain(flight_domain);
    void'(send(word_domain, 2));
    void'(send(word_domain, 9));
    wait_idle();
    expect_domain(word_domain);

    // writes that leave enables at 1 change nothing under traffic
    set_active(0, 31);
    generator_sync();
    generate_random = 1;
    cycles(100);
    rb_access(0, 'h080, 0);
    if (rb_result !== 32'hFFFF_FFFF)
      fail($sformatf("DOMAIN_ENABLE[0] read %h", rb_result));
    rb_access(1, 'h080, rb_result);
    rb_access(1, 'h004, {18'd0, 6'd33, 7'd0, 1'b1});
    cycles(100);
    generator_stop();
    wait_idle();
    expect_domain(domain_of(4));
    expect_domain(held_domain);
    sweep_enables();
    expect_counters();
  endtask

  task automatic run_regs();
    bit [31:0] word;

    // every domain after reset, then loaded values
    for (int local_index = 0; local_index < 128; local_index++)
      expect_domain(domain_of(local_index));
    for (int index = 0; index < 4; index++)
      expect_register(12'('h080 + index), (model.domains >= 32 * (index + 1)) ? 32'hFFFF_FFFF :
                      (model.domains <= 32 * index) ? 32'h0 : ((32'd1 << (model.domains - 32 * index)) - 1), "DOMAIN_ENABLE");
    for (int local_index = 0; local_index < 128; local_index++)
      set_domain_ctrl(domain_of(local_index), 0, 0);
    for (int index = 0; index < 4; index++)
      expect_register(12'('h080 + index), 0, "DOMAIN_ENABLE after disabling every domain");
    for (int local_index = 0; local_index < 128; local_index++)
      set_domain_ctrl(domain_of(local_index), 1, 6'(local_index * 5 + 3));
    for (int local_index = 0; local_index < 128; local_index++)
      expect_domain(domain_of(local_index));

    // a 0 to 1 change through DOMAIN_ENABLE adds 8, a write of 1 over 1 does nothing
    rb_access(1, 'h081, 32'h0000_FFFF);
    for (int local_index = 48; local_index < 64; local_index++)
      model.set_enable(domain_of(local_index), 0, 0);
    rb_access(1, 'h081, 32'hFFFF_FFFF);
    for (int local_index = 48; local_index < 64; local_index++)
      model.set_enable(domain_of(local_index), 1, model.expected[domain_of(local_index)] + 8);
    for (int local_index = 32; local_index < 64; local_index++)
      expect_domain(domain_of(local_index));
    rb_access(1, 'h040, 32'h0000_2A01);
    expect_domain(domain_of(64));

    sweep_disable();

    // slot-valid bits
    void'(send(domain_of(9), model.expected[domain_of(9)] + 2));
    void'(send(domain_of(9), model.expected[domain_of(9)] + 5));
    void'(send(domain_of(9), model.expected[domain_of(9)] + 7));
    wait_idle();
    expect_domain(domain_of(9));

    // errors for the counters and sticky bits
    void'(send(domain_of(9), model.expected[domain_of(9)] + 2));
    void'(send(domain_of(9), model.expected[domain_of(9)] - 3));
    void'(send(domain_of(9), model.expected[domain_of(9)]));
    void'(send(domain_of(9), model.expected[domain_of(9)] + 1));
    void'(send(domain_of(9), model.expected[domain_of(9)] + 3));
    void'(send(domain_of(9), model.expected[domain_of(9)] + 4));
    void'(send(domain_of(9), model.expected[domain_of(9)] + 6));
    wait_idle();
    set_domain_ctrl(domain_of(11), 0, 0);
    void'(send(domain_of(11), 0));
    if (model.domains < 128)
      void'(send(domain_of(model.domains), 0));
    wait_idle();
    expect_counters();

    // map: unmapped addresses read 0, read-only ones ignore writes
    expect_register('h10A, 0, "unmapped address 0x10A");
    expect_register('h084, 0, "unmapped address 0x084");
    expect_register('hFFF, 0, "unmapped address 0xFFF");
    rb_access(1, 'h10A, 32'hFFFF_FFFF);
    expect_register('h10A, 0, "unmapped address after a write");
    rb_access(0, 'h101, 0);
    word = rb_result;
    rb_access(1, 'h101, 32'h1234_5678);
    expect_register('h101, word, "WAIT_STATUS after a write");
    if (model.domains < 128) begin
      rb_access(1, 12'(model.domains), 32'h0000_0A01);
      expect_register(12'(model.domains), 0, "DOMAIN_CTRL of a domain not implemented");
      expect_register('h07F, 0, "DOMAIN_CTRL[127]");
    end

    // sticky bits clear where a 1 is written, counters clear on any write
    rb_access(1, 'h100, 32'h0);
    expect_register('h100, {28'd0, model.sticky[0]}, "STICKY after writing 0");
    rb_access(1, 'h100, 32'h2);
    model.sticky[0][1] = 0;
    expect_register('h100, {28'd0, model.sticky[0]}, "STICKY after clearing STALE");
    rb_access(1, 'h100, 32'hFFFF_FFFF);
    model.sticky[0] = 0;
    for (int offset = 'h102; offset <= 'h109; offset++)
      rb_access(1, 12'(offset), 32'h0);
    model.accept_count[0] = 0;
    model.release_count[0] = 0;
    model.duplicate_count[0] = 0;
    model.stale_count[0] = 0;
    model.disabled_count[0] = 0;
    model.unimpl_count[0] = 0;
    expect_counters();
    expect_register('h102, 0, "WAIT_CYCLES after a clear");
    expect_register('h109, 0, "CONFLICT_COUNT after a clear");

    // a counter cleared in the cycle in which it counts reads 0 afterwards: clear with traffic stopped
    void'(send(domain_of(0), model.expected[domain_of(0)]));
    wait_idle();
    expect_counters();
  endtask

  task automatic run_bist(bit stuck);
    string path;
    int    bank;
    bit [7:0] expected_fail;
    int    waited;
    bit [7:0] fail_seen;

    expected_fail = 0;
    if (stuck) begin
      if (!$value$plusargs("bist_stuck=%s", path))
        fail("bist_stuck run without +bist_stuck");
      else if ($sscanf(path, "g_bank[%d]", bank) == 1)
        expected_fail[bank] = 1;
      else
        fail($sformatf("cannot name the bank of %s", path));
    end

    // windows hold descriptors that the march must clear
    for (int local_index = 0; local_index < 6; local_index++)
      void'(send(domain_of(local_index), model.expected[domain_of(local_index)] + 2));
    set_domain_ctrl(domain_of(40), 0, 0);
    set_domain_ctrl(domain_of(41), 0, 0);
    set_domain_ctrl(domain_of(41), 1, 13);
    wait_idle();
    if (mb_done !== 0)
      fail("mb_done high before a start");

    for (int round = 0; round < 2; round++) begin
      @(negedge core_clk);
      #0.02;
      mb_start = 1;
      waited = 0;
      while (mb_done !== 1 && waited < 3000) begin
        @(negedge core_clk);
        waited++;
      end
      $display("FIGURE slice_bist_cycles %0d", waited);
      if (mb_done !== 1)
        fail("mb_done not raised within 3000 cycles");
      else if (waited > 1400 || waited < 1280)
        fail($sformatf("slice march took %0d cycles, expected 1280 to 1400", waited));
      fail_seen = mb_fail;
      if (mb_fail !== expected_fail)
        fail($sformatf("mb_fail %b, expected %b", mb_fail, expected_fail));
      model.march();

      // four-phase: done stays until start drops, fail stays until the next start
      cycles(5 + round * 20);
      if (mb_done !== 1)
        fail("mb_done dropped while mb_start was high");
      @(negedge core_clk);
      #0.02;
      mb_start = 0;
      waited = 0;
      while (mb_done !== 0 && waited < 40) begin
        @(negedge core_clk);
        waited++;
        if (mb_fail !== fail_seen)
          fail("mb_fail changed before the next start");
      end
      if (mb_done !== 0)
        fail("mb_done still high 40 cycles after mb_start fell");
      cycles(30);
      if (mb_fail !== fail_seen)
        fail("mb_fail changed before the next start");
    end

    // windows empty, enables and expected sequences kept
    for (int local_index = 0; local_index < 6; local_index++)
      expect_domain(domain_of(local_index));
    expect_domain(domain_of(40));
    expect_domain(domain_of(41));
    if (stuck)
      return;
    set_active(0, 31);
    generator_sync();
    generate_random = 1;
    cycles(400);
    generator_stop();
    wait_idle();
    expect_counters();
  endtask

  task automatic run_throughput();
    int first;
    int count;

    // windows filled while the output is held, then drained at one per cycle
    ready_mode = FORCED;
    ready_forced = 0;
    for (int number = 7; number >= 0; number--)
      for (int local_index = 0; local_index < 40; local_index++)
        void'(send(domain_of(local_index), 6'(number)));
    wait_sent();
    cycles(20);
    ready_forced = 1;
    while (out_valid !== 1)
      @(posedge core_clk);
    bubbles = 0;
    count_bubbles = 1;
    first = released;
    while (released - first < 300)
      @(posedge core_clk);
    count_bubbles = 0;
    if (bubbles != 0)
      fail($sformatf("%0d cycles without a release while 300 descriptors drained", bubbles));
    ready_mode = ALWAYS;
    wait_idle();

    // in order over many domains in turn with the input at one per cycle, which keeps
    // every write off the bank being read
    set_active(0, 63);
    generator_sync();
    generate_aligned = 1;
    cycles(200);
    first = released;
    cycles(2000);
    count = released - first;
    generator_stop();
    wait_idle();
    $display("NOTE aligned release per kcycle %0d", count / 2);
    if (count < 1900)
      fail($sformatf("%0d releases in 2000 cycles, expected 1900 or more", count));
    expect_counters();

    // in order over the same domains taken at random, the input at one per cycle: the
    // slice's release rate, bank conflicts included
    generator_sync();
    generate_spread = 1;
    cycles(200);
    first = released;
    cycles(2000);
    count = released - first;
    generator_stop();
    wait_idle();
    $display("FIGURE slice_release_per_kcycle %0d", count / 2);
    expect_counters();
  endtask

  initial begin
    #100000;
    fail("watchdog: run did not finish");
    $display("  %0d queued, in_valid %b in_ready %b, %0d due, out_valid %b out_ready %b",
             input_queue.size(), in_valid, in_ready, model.outstanding(), out_valid, out_ready);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($urandom(seed));
    #0.1;
    rst_n = 0;
    repeat (8) @(negedge core_clk);
    rst_n = 1;
    cycles(4);
    discover_domains();
    case (test)
      "stream":     run_stream();
      "window":     run_window();
      "conflict":   run_conflict();
      "restart":    run_restart();
      "regs":       run_regs();
      "bist":       run_bist(0);
      "bist_stuck": run_bist(1);
      "throughput": run_throughput();
      default:      fail($sformatf("no run named %s", test));
    endcase

    // a reset in mid-traffic ends every run: ports quiet, state as after reset
    if (test != "bist_stuck") begin
      set_active(0, 15);
      generator_sync();
      generate_random = 1;
      cycles(50);
    end
    reset_slice(6);
    cycles(4);
    if (test != "bist_stuck")
      void'(send(domain_of(1), 0));
    expect_domain(domain_of(9));
    wait_idle();
    expect_counters();
    if (model.outstanding() != 0)
      fail($sformatf("%0d descriptors never left", model.outstanding()));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
