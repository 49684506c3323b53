`timescale 1ns/1ps

module rob_slice_lockstep_tb;

  localparam int DOMAINS = 104;
  localparam int SPARES = 7;
  localparam int BANKS = 8;

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int FORCED = 2;
  localparam int TOGGLE = 3;

  string test;
  int    seed;
  int    length;

  logic core_clk = 0;
  logic rst_n = 0;

  // 0.556 ns high and 0.555 ns low, so the period is 1.111 ns at the 1 ps step
  initial
    forever begin
      #0.556 core_clk = 1;
      #0.555 core_clk = 0;
    end

  logic        in_valid = 0;
  logic [6:0]  in_local = 0;
  logic [5:0]  in_seq = 0;
  logic [63:0] in_desc = 0;
  logic        out_ready = 0;
  logic        rb_req = 0;
  logic        rb_write = 0;
  logic [11:0] rb_addr = 0;
  logic [31:0] rb_wdata = 0;
  logic        mb_start = 0;
  logic        scan_en = 0;
  logic [5:0]  scan_in = 0;

  wire        low_in_ready, released_in_ready;
  wire        low_out_valid, released_out_valid;
  wire [63:0] low_out_desc, released_out_desc;
  wire        low_rb_ack, released_rb_ack;
  wire [31:0] low_rb_rdata, released_rb_rdata;
  wire        low_mb_done, released_mb_done;
  wire [7:0]  low_mb_fail, released_mb_fail;
  wire [5:0]  low_scan_out, released_scan_out;

  rob_slice low_power (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (low_in_ready),
    .in_local  (in_local),
    .in_seq    (in_seq),
    .in_desc   (in_desc),
    .out_valid (low_out_valid),
    .out_ready (out_ready),
    .out_desc  (low_out_desc),
    .rb_req    (rb_req),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (low_rb_ack),
    .rb_rdata  (low_rb_rdata),
    .mb_start  (mb_start),
    .mb_done   (low_mb_done),
    .mb_fail   (low_mb_fail),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (low_scan_out)
  );

  rob_slice_released released (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (released_in_ready),
    .in_local  (in_local),
    .in_seq    (in_seq),
    .in_desc   (in_desc),
    .out_valid (released_out_valid),
    .out_ready (out_ready),
    .out_desc  (released_out_desc),
    .rb_req    (rb_req),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (released_rb_ack),
    .rb_rdata  (released_rb_rdata),
    .mb_start  (mb_start),
    .mb_done   (released_mb_done),
    .mb_fail   (released_mb_fail),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (released_scan_out)
  );

  // bank and spare registers gathered into vectors
  wire [BANKS*64-1:0]  low_bank_data, released_bank_data;
  wire [BANKS*7-1:0]   low_bank_address, released_bank_address;
  wire [BANKS-1:0]     low_bank_chip_enable, released_bank_chip_enable;
  wire [BANKS-1:0]     low_bank_write_enable, released_bank_write_enable;
  wire [BANKS*64-1:0]  low_bank_capture, released_bank_capture;
  wire [BANKS-1:0]     low_bank_failed, released_bank_failed;
  wire [SPARES*64-1:0] low_spare, released_spare;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign low_bank_data[64*bank +: 64] = low_power.g_bank[bank].u_bank.data;
    assign released_bank_data[64*bank +: 64] = released.g_bank[bank].u_bank.data;
    assign low_bank_address[7*bank +: 7] = low_power.g_bank[bank].u_bank.address;
    assign released_bank_address[7*bank +: 7] = released.g_bank[bank].u_bank.address;
    assign low_bank_chip_enable[bank] = low_power.g_bank[bank].u_bank.chip_enable;
    assign released_bank_chip_enable[bank] = released.g_bank[bank].u_bank.chip_enable;
    assign low_bank_write_enable[bank] = low_power.g_bank[bank].u_bank.write_enable;
    assign released_bank_write_enable[bank] = released.g_bank[bank].u_bank.write_enable;
    assign low_bank_capture[64*bank +: 64] = low_power.g_bank[bank].u_bank.capture_data;
    assign released_bank_capture[64*bank +: 64] = released.g_bank[bank].u_bank.capture_data;
    assign low_bank_failed[bank] = low_power.g_bank[bank].u_bank.failed;
    assign released_bank_failed[bank] = released.g_bank[bank].u_bank.failed;
  end

  for (genvar entry = 0; entry < SPARES; entry++) begin : g_spare
    assign low_spare[64*entry +: 64] = low_power.u_outq.spare[entry];
    assign released_spare[64*entry +: 64] = released.u_outq.spare[entry];
  end

  int unsigned cycle = 0;

  always @(posedge core_clk)
    cycle++;

  function automatic void note(string message);
    $display("NOTE cycle %0d %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    $display("LOCKSTEP FAIL cycle %0d %s (test %s seed %0d)", cycle, message, test, seed);
    $fatal(1, "lockstep");
  endfunction

  // traffic
  bit [76:0]   input_queue [$];
  bit          offer_taken = 0;
  int          offer_percent = 100;
  int          ready_mode = ALWAYS;
  int          ready_percent = 50;
  bit          ready_forced = 1;
  bit          generate_random = 0;
  bit          generate_aligned = 0;
  int          bad_percent = 0;
  int          active [$];
  bit [5:0]    dispatched [DOMAINS];
  bit [12:0]   pool [$];
  int          aligned_pointer = 0;
  int unsigned serial = 0;

  function automatic bit [5:0] window_base(int local_index);
    return released.u_window.expected[6*local_index +: 6];
  endfunction

  function automatic bit [7:0] window_slots(int local_index);
    return released.u_window.slot_valid[8*local_index +: 8];
  endfunction

  function automatic void send(int local_index, bit [5:0] number);
    serial++;
    input_queue.push_back({7'(local_index), number, 8'hA5, 7'(local_index), 1'b0, number, 10'd0, serial});
  endfunction

  // a window that moved away from the generator's count, by a write or a clear, starts again at its base
  function automatic void follow(int local_index);
    if (6'(dispatched[local_index] - window_base(local_index)) > 6'd8)
      dispatched[local_index] = window_base(local_index);
  endfunction

  function automatic void send_bad();
    int       local_index;
    bit [5:0] base;

    local_index = $urandom_range(DOMAINS - 1);
    base = window_base(local_index);
    case ($urandom_range(4))
      0: send(local_index, base + 6'($urandom_range(7)));
      1: send(local_index, base - 6'($urandom_range(1, 8)));
      2: send(local_index, base + 6'($urandom_range(8, 23)));
      3: send($urandom_range(DOMAINS, 127), 6'($urandom));
      default: send(local_index, 6'($urandom));
    endcase
  endfunction

  function automatic void dispatch();
    int local_index;
    int index;

    if (generate_random)
      foreach (active[position]) begin
        local_index = active[position];
        follow(local_index);
        while (6'(dispatched[local_index] - window_base(local_index)) < 6'd8) begin
          pool.push_back({7'(local_index), dispatched[local_index]});
          dispatched[local_index]++;
        end
      end
    // entries left behind by a write or a clear are dropped, so the pool sends only in-window
    // sequences; send_bad makes the others
    while (input_queue.size() == 0 && pool.size() > 0) begin
      index = $urandom_range(pool.size() - 1);
      local_index = int'(pool[index][12:6]);
      if (6'(pool[index][5:0] - window_base(local_index)) < 6'd8)
        send(local_index, pool[index][5:0]);
      pool[index] = pool[pool.size() - 1];
      void'(pool.pop_back());
    end
    if (generate_aligned && active.size() > 0 && input_queue.size() < 2) begin
      local_index = active[aligned_pointer];
      follow(local_index);
      if (6'(dispatched[local_index] - window_base(local_index)) < 6'd8) begin
        send(local_index, dispatched[local_index]);
        dispatched[local_index]++;
        aligned_pointer = (aligned_pointer + 1) % active.size();
      end
    end
    if (bad_percent > 0 && input_queue.size() < 2 && $urandom_range(99) < bad_percent)
      send_bad();
  endfunction

  function automatic void generator_sync();
    for (int local_index = 0; local_index < DOMAINS; local_index++)
      dispatched[local_index] = window_base(local_index);
    pool.delete();
    aligned_pointer = 0;
  endfunction

  function automatic void generator_stop();
    generate_random = 0;
    generate_aligned = 0;
    bad_percent = 0;
  endfunction

  function automatic void set_active(int first, int last, int step = 1);
    active.delete();
    for (int local_index = first; local_index <= last; local_index += step)
      active.push_back(local_index);
    aligned_pointer = 0;
  endfunction

  // ports are driven just after the falling edge; in_ready is a flop, so its value then is the one
  // the next rising edge sees
  always @(negedge core_clk) begin
    #0.01;
    if (rst_n)
      dispatch();
    if (!rst_n)
      in_valid = 0;
    else if (in_valid && !offer_taken)
      in_valid = 1;
    else if (input_queue.size() > 0 && $urandom_range(99) < offer_percent) begin
      in_valid = 1;
      {in_local, in_seq, in_desc} = input_queue[0];
    end else
      in_valid = 0;
    offer_taken = 0;

    case (ready_mode)
      ALWAYS: out_ready = 1;
      RANDOM: out_ready = ($urandom_range(99) < ready_percent);
      TOGGLE: out_ready = !out_ready;
      default: out_ready = ready_forced;
    endcase
    scan_in = 6'($urandom);

    if (in_valid && low_in_ready === 1'b1 && input_queue.size() > 0) begin
      void'(input_queue.pop_front());
      offer_taken = 1;
    end
  end

  // register bus: one access at a time, the next after rb_ack
  bit [44:0] bus_queue [$];
  int        bus_state = 0;
  int        bus_waited = 0;
  int        bus_timeouts = 0;

  always @(negedge core_clk) begin
    #0.02;
    if (!rst_n) begin
      rb_req = 0;
      bus_state = 0;
      bus_queue.delete();
    end else if (bus_state == 1) begin
      rb_req = 0;
      bus_state = 2;
      bus_waited = 1;
    end else if (bus_state == 2) begin
      bus_waited++;
      if (low_rb_ack === 1'b1)
        bus_state = 0;
      else if (bus_waited > 40) begin
        bus_timeouts++;
        bus_state = 0;
      end
    end else if (bus_queue.size() > 0) begin
      {rb_write, rb_addr, rb_wdata} = bus_queue.pop_front();
      rb_req = 1;
      bus_state = 1;
    end
  end

  function automatic void bus_write(bit [11:0] address, bit [31:0] data);
    bus_queue.push_back({1'b1, address, data});
  endfunction

  function automatic void bus_read(bit [11:0] address);
    bus_queue.push_back({1'b0, address, 32'($urandom)});
  endfunction

  function automatic bit [31:0] domain_ctrl(bit enable, bit [5:0] expected);
    return {18'd0, expected, 7'd0, enable};
  endfunction

  task automatic bus_wait();
    while (bus_queue.size() > 0 || bus_state != 0)
      @(posedge core_clk);
  endtask

  // a completion beyond its window holds the input; once it has waited for a while, its domain is
  // disabled and enabled again at the same base
  bit unblock = 0;
  int waited = 0;
  int unblocks = 0;

  always @(negedge core_clk) begin
    #0.03;
    if (rst_n && released.u_window.event_wait === 1'b1)
      waited++;
    else
      waited = 0;
    if (unblock && waited > 20 && bus_queue.size() == 0 && bus_state == 0) begin
      bus_write(12'(released.u_window.check_local), domain_ctrl(0, 0));
      bus_write(12'(released.u_window.check_local), domain_ctrl(1, window_base(released.u_window.check_local)));
      unblocks++;
      waited = 0;
    end
  end

  // comparison and coverage, late in the low phase when every input has settled
  bit     judge = 0;
  bit     reset_seen = 0;
  longint checks = 0;
  longint judged = 0;

  function automatic void check(string name, logic [1023:0] low, logic [1023:0] reference, int width = 1, int elements = 1);
    logic [1023:0] mask;
    logic [1023:0] low_element;
    logic [1023:0] reference_element;

    checks += elements;
    if (low !== reference) begin
      if (elements == 1)
        fail($sformatf("signal %s low_power %0h released %0h", name, low, reference));
      mask = (1024'd1 << width) - 1;
      for (int element = 0; element < elements; element++) begin
        low_element = (low >> (width * element)) & mask;
        reference_element = (reference >> (width * element)) & mask;
        if (low_element !== reference_element)
          fail($sformatf("signal %s[%0d] low_power %0h released %0h", name, element, low_element, reference_element));
      end
      fail($sformatf("signal %s low_power %0h released %0h", name, low, reference));
    end
  endfunction

  task automatic compare();
    check("window.enable", low_power.u_window.enable, released.u_window.enable, 1, DOMAINS);
    check("window.expected", low_power.u_window.expected, released.u_window.expected, 6, DOMAINS);
    check("window.head", low_power.u_window.head, released.u_window.head, 1, DOMAINS);
    check("window.slot_valid", low_power.u_window.slot_valid, released.u_window.slot_valid, 8, DOMAINS);
    check("window.pending_valid", low_power.u_window.pending_valid, released.u_window.pending_valid);
    check("window.pending_local", low_power.u_window.pending_local, released.u_window.pending_local);
    check("window.pending_slot", low_power.u_window.pending_slot, released.u_window.pending_slot);
    check("window.pending_bank", low_power.u_window.pending_bank, released.u_window.pending_bank);
    check("window.pending_descriptor", low_power.u_window.pending_descriptor, released.u_window.pending_descriptor);

    check("outq.spare", low_spare, released_spare, 64, SPARES);
    check("outq.write_pointer", low_power.u_outq.write_pointer, released.u_outq.write_pointer);
    check("outq.read_pointer", low_power.u_outq.read_pointer, released.u_outq.read_pointer);
    check("outq.count", low_power.u_outq.count, released.u_outq.count);
    check("outq.head_valid", low_power.u_outq.head_valid, released.u_outq.head_valid);
    check("outq.head_desc", low_power.u_outq.head_desc, released.u_outq.head_desc);
    check("outq.credits", low_power.u_outq.credits, released.u_outq.credits);
    check("outq.popped", low_power.u_outq.popped, released.u_outq.popped);

    check("bank.data", low_bank_data, released_bank_data, 64, BANKS);
    check("bank.address", low_bank_address, released_bank_address, 7, BANKS);
    check("bank.chip_enable", low_bank_chip_enable, released_bank_chip_enable, 1, BANKS);
    check("bank.write_enable", low_bank_write_enable, released_bank_write_enable, 1, BANKS);
    check("bank.capture_data", low_bank_capture, released_bank_capture, 64, BANKS);
    check("bank.failed", low_bank_failed, released_bank_failed, 1, BANKS);

    check("picker.grant_valid", low_power.grant_valid, released.grant_valid);
    check("picker.grant_local", low_power.grant_local, released.grant_local);
    check("slice.input_open", low_power.input_open, released.input_open);
    check("slice.check_valid", low_power.check_valid, released.check_valid);
    check("slice.bist_state", low_power.bist_state, released.bist_state);

    check("in_ready", low_in_ready, released_in_ready);
    check("out_valid", low_out_valid, released_out_valid);
    check("out_desc", low_out_desc, released_out_desc);
    check("rb_ack", low_rb_ack, released_rb_ack);
    check("rb_rdata", low_rb_rdata, released_rb_rdata);
    check("mb_done", low_mb_done, released_mb_done);
    check("mb_fail", low_mb_fail, released_mb_fail);
    check("scan_out", low_scan_out, released_scan_out);
  endtask

  // coverage: each window gate term in domain-cycles, alone, and alone in a cycle that changed the domain
  localparam int TERMS = 5;
  string term_name [TERMS] = '{"ready", "pending_here", "control_hit", "word_hit", "clear"};

  longint term_cycles [TERMS];
  longint term_alone [TERMS];
  longint term_alone_updates [TERMS];
  longint pending_checking = 0, pending_loads = 0;
  longint spare_open [SPARES];
  longint spare_writes [SPARES];
  longint bank_open [BANKS];
  longint bank_commits [BANKS];
  longint bist_select_cycles = 0, march_writes = 0;
  longint clears = 0, resets = 0, cancels = 0, cancels_control = 0, cancels_word = 0;
  longint conflicts = 0, commit_grant_same = 0, write_grant_same = 0, turn_off_grant_same = 0;
  longint spares_full = 0, releases = 0, word_writes [4];
  longint duplicates = 0, stales = 0, waits = 0, disabled = 0, unimplemented = 0, accepts = 0;

  logic [DOMAINS-1:0]   alone_last [TERMS];
  bit                   alone_valid = 0;
  logic [DOMAINS-1:0]   enable_last, head_last;
  logic [6*DOMAINS-1:0] expected_last;
  logic [8*DOMAINS-1:0] slots_last;

  initial
    for (int index = 0; index < TERMS; index++) begin
      term_cycles[index] = 0;
      term_alone[index] = 0;
      term_alone_updates[index] = 0;
    end

  initial begin
    for (int entry = 0; entry < SPARES; entry++) begin
      spare_open[entry] = 0;
      spare_writes[entry] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 0;
      bank_commits[bank] = 0;
    end
    for (int word = 0; word < 4; word++)
      word_writes[word] = 0;
  end

  function automatic logic [DOMAINS-1:0] one_domain(logic valid, logic [6:0] local_index);
    logic [127:0] wide;

    wide = valid ? (128'd1 << local_index) : 128'd0;
    return wide[DOMAINS-1:0];
  endfunction

  task automatic tally();
    logic [DOMAINS-1:0] term [TERMS];
    logic [DOMAINS-1:0] changed;
    logic [DOMAINS-1:0] differs_enable, differs_head;
    logic [6*DOMAINS-1:0] differs_expected;
    logic [8*DOMAINS-1:0] differs_slots;
    logic [DOMAINS-1:0] others;
    logic [127:0]       word;
    logic [DOMAINS-1:0] written;
    bit                 in_reset;

    // state changes at the edge behind this sample, set against the terms sampled before it
    differs_enable = released.u_window.enable ^ enable_last;
    differs_head = released.u_window.head ^ head_last;
    differs_expected = released.u_window.expected ^ expected_last;
    differs_slots = released.u_window.slot_valid ^ slots_last;
    for (int domain = 0; domain < DOMAINS; domain++)
      changed[domain] = differs_enable[domain] || differs_head[domain] || (differs_expected[6*domain +: 6] != 0) || (differs_slots[8*domain +: 8] != 0);
    if (alone_valid)
      for (int index = 0; index < TERMS; index++)
        term_alone_updates[index] += $countones(alone_last[index] & changed);
    enable_last = released.u_window.enable;
    head_last = released.u_window.head;
    expected_last = released.u_window.expected;
    slots_last = released.u_window.slot_valid;

    in_reset = (low_power.reset !== 1'b0);
    alone_valid = !in_reset;
    if (in_reset)
      return;

    word = low_power.enable_write ? (128'hFFFF_FFFF << (32 * low_power.enable_word)) : 128'd0;
    term[0] = low_power.u_window.ready;
    term[1] = one_domain(low_power.u_window.pending_valid, low_power.u_window.pending_local);
    term[2] = one_domain(low_power.control_write, low_power.control_local);
    term[3] = word[DOMAINS-1:0];
    term[4] = {DOMAINS{low_power.bist_clear}};
    for (int index = 0; index < TERMS; index++) begin
      others = 0;
      for (int other = 0; other < TERMS; other++)
        if (other != index)
          others |= term[other];
      alone_last[index] = term[index] & ~others;
      term_cycles[index] += $countones(term[index]);
      term_alone[index] += $countones(alone_last[index]);
    end

    pending_checking += low_power.u_window.checking;
    pending_loads += low_power.u_window.load_pending;
    for (int entry = 0; entry < SPARES; entry++) begin
      spare_open[entry] += (low_power.u_outq.push && low_power.u_outq.write_pointer == entry);
      spare_writes[entry] += (low_power.u_outq.to_spare && low_power.u_outq.write_pointer == entry);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] += (low_power.pending_busy && low_power.commit_bank == bank);
      bank_commits[bank] += (low_power.commit && low_power.commit_bank == bank);
    end
    bist_select_cycles += low_power.march_active;
    march_writes += (low_power.march_active && low_power.access_valid && low_power.access_write);

    clears += low_power.bist_clear;
    if (low_power.event_cancel) begin
      cancels++;
      cancels_control += low_power.control_write;
      cancels_word += low_power.enable_write;
    end
    conflicts += low_power.conflict;
    if (low_power.commit && low_power.commit_local < DOMAINS)
      commit_grant_same += low_power.grant[low_power.commit_local];
    written = term[2] | term[3];
    write_grant_same += ((low_power.grant & written) != 0);
    turn_off_grant_same += ((low_power.grant & written & ~low_power.u_window.enable_next) != 0);
    spares_full += (low_power.u_outq.count == 3'd7);
    releases += (low_out_valid && out_ready);
    if (low_power.enable_write)
      word_writes[low_power.enable_word]++;
    accepts += low_power.event_accept;
    duplicates += low_power.event_duplicate;
    stales += low_power.event_stale;
    waits += low_power.event_wait;
    disabled += low_power.event_disabled;
    unimplemented += low_power.event_unimplemented;
  endtask

  always @(negedge core_clk) begin
    #0.3;
    if (reset_seen)
      judge = 1;
    if (released.reset === 1'b1)
      reset_seen = 1;
    if (judge) begin
      compare();
      tally();
      judged++;
    end
  end

  task automatic report();
    string text;

    for (int index = 0; index < TERMS; index++)
      $display("COVER window_gate %s domain_cycles %0d alone %0d alone_updates %0d", term_name[index],
               term_cycles[index], term_alone[index], term_alone_updates[index]);
    $display("COVER pending_gate checking %0d loads %0d", pending_checking, pending_loads);
    text = "";
    for (int entry = 0; entry < SPARES; entry++)
      text = {text, $sformatf(" %0d/%0d", spare_open[entry], spare_writes[entry])};
    $display("COVER spare_gate open/writes%s", text);
    text = "";
    for (int bank = 0; bank < BANKS; bank++)
      text = {text, $sformatf(" %0d/%0d", bank_open[bank], bank_commits[bank])};
    $display("COVER bank_gate write_open/commits%s", text);
    $display("COVER bank_gate bist_select %0d march_writes %0d", bist_select_cycles, march_writes);
    $display("COVER events clears %0d resets %0d cancels %0d cancels_control %0d cancels_word %0d conflicts %0d",
             clears, resets, cancels, cancels_control, cancels_word, conflicts);
    $display("COVER events commit_grant_same %0d write_grant_same %0d turn_off_grant_same %0d spares_full %0d",
             commit_grant_same, write_grant_same, turn_off_grant_same, spares_full);
    $display("COVER events word_writes %0d %0d %0d %0d", word_writes[0], word_writes[1], word_writes[2], word_writes[3]);
    $display("COVER events accepts %0d releases %0d duplicates %0d stale %0d waits %0d disabled %0d unimplemented %0d",
             accepts, releases, duplicates, stales, waits, disabled, unimplemented);
    $display("COVER events unblocks %0d bus_timeouts %0d", unblocks, bus_timeouts);
  endtask

  // sequences
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit windows_empty();
    return released.u_window.pending_valid === 1'b0 && released.u_window.slot_valid == 0
        && (released.u_window.head & released.u_window.enable) == 0;
  endfunction

  function automatic bit input_idle();
    return input_queue.size() == 0 && !in_valid && pool.size() == 0;
  endfunction

  task automatic wait_sent();
    while (!input_idle())
      @(posedge core_clk);
    cycles(4);
  endtask

  // strict: every window and the output queue must empty within the limit
  task automatic wait_idle(bit strict = 1, int limit = 4000);
    int spent;

    spent = 0;
    while (!(input_idle() && windows_empty() && released_out_valid === 1'b0 && released.u_outq.count == 0)) begin
      @(posedge core_clk);
      spent++;
      if (spent > limit) begin
        if (strict)
          fail($sformatf("not idle after %0d cycles", limit));
        input_queue.delete();
        pool.delete();
        break;
      end
    end
    cycles(16);
  endtask

  // every enabled window that holds a slot is completed from its base, so that it drains
  function automatic void fill_windows();
    bit [5:0] base;
    bit [7:0] slots;

    for (int local_index = 0; local_index < DOMAINS; local_index++) begin
      base = window_base(local_index);
      slots = window_slots(local_index);
      if (released.u_window.enable[local_index] && slots != 0)
        for (int number = 0; number < 8; number++)
          if (!slots[(base + number) % 8])
            send(local_index, base + 6'(number));
    end
  endfunction

  task automatic reset_slice(int cycles_low);
    @(negedge core_clk);
    #0.015;
    rst_n = 0;
    mb_start = 0;
    resets++;
    generator_stop();
    input_queue.delete();
    pool.delete();
    repeat (cycles_low) @(negedge core_clk);
    #0.015;
    rst_n = 1;
    cycles(3);
    generator_sync();
  endtask

  // level: mb_start held until mb_done; otherwise a pulse of that many cycles
  task automatic bist(int pulse);
    int spent;

    @(negedge core_clk);
    #0.02;
    mb_start = 1;
    if (pulse > 0) begin
      repeat (pulse) @(negedge core_clk);
      #0.02;
      mb_start = 0;
    end else begin
      spent = 0;
      while (low_mb_done !== 1'b1 && rst_n) begin
        @(negedge core_clk);
        if (++spent > 4000)
          fail("mb_done not raised within 4000 cycles");
      end
      cycles($urandom_range(1, 6));
      @(negedge core_clk);
      #0.02;
      mb_start = 0;
    end
    spent = 0;
    while (released.bist_state !== 2'd0 && rst_n) begin
      @(posedge core_clk);
      if (++spent > 4000)
        fail("march not back to idle within 4000 cycles");
    end
    cycles(2);
  endtask

  task automatic run_sustained();
    note("single completions on an idle slice");
    for (int trial = 0; trial < 4; trial++) begin
      send(trial * 9, window_base(trial * 9));
      wait_idle();
    end

    note("in order on one domain, then on many");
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

    note("random offers and output ready");
    ready_mode = RANDOM;
    ready_percent = 50;
    offer_percent = 60;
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

    note("out of order in every domain under back-pressure");
    set_active(0, DOMAINS - 1);
    generator_sync();
    generate_random = 1;
    ready_mode = RANDOM;
    ready_percent = 70;
    cycles(3000);
    generator_stop();
    ready_mode = ALWAYS;
    wait_idle();

    note("windows filled in reverse while the output is held, then drained");
    ready_mode = FORCED;
    ready_forced = 0;
    for (int number = 7; number >= 0; number--)
      for (int local_index = 0; local_index < 40; local_index++)
        send(local_index, window_base(local_index) + 6'(number));
    wait_sent();
    cycles(20);
    ready_forced = 1;
    wait_idle();
    ready_mode = ALWAYS;

    note("colliding banks: the same skew, then domains two apart");
    set_active(0, DOMAINS - 1, 8);
    generator_sync();
    generate_aligned = 1;
    cycles(800);
    generator_stop();
    wait_idle();
    set_active(0, 14, 2);
    generator_sync();
    generate_random = 1;
    cycles(800);
    generator_stop();
    wait_idle();

    note("in order over 64 domains at one per cycle");
    set_active(0, 63);
    generator_sync();
    generate_aligned = 1;
    cycles(2000);
    generator_stop();
    wait_idle();

    note("out of order everywhere with the output mostly held");
    set_active(0, DOMAINS - 1);
    generator_sync();
    generate_random = 1;
    ready_mode = RANDOM;
    ready_percent = 30;
    cycles(3000);
    generator_stop();
    ready_mode = ALWAYS;
    wait_idle();
  endtask

  task automatic run_corner();
    int       local_index;
    bit [5:0] base;
    bit [31:0] pattern;

    note("commit and grant to one domain in one cycle: in order, back to back");
    set_active(5, 5);
    generator_sync();
    generate_aligned = 1;
    cycles(200);
    set_active(6, 7);
    cycles(200);
    generator_stop();
    wait_idle();

    // a disable at every offset from a completion that is held behind the head, by DOMAIN_CTRL
    // and by DOMAIN_ENABLE, so that one lands while the completion sits in the pending register
    note("cancel by DOMAIN_CTRL and DOMAIN_ENABLE");
    for (int delay = 0; delay < 8; delay++) begin
      local_index = 10 + delay;
      base = window_base(local_index);
      send(local_index, base + 1);
      cycles(delay);
      bus_write(12'(local_index), domain_ctrl(0, 0));
      bus_wait();
      bus_write(12'(local_index), domain_ctrl(1, base + 6'd3));
      bus_wait();
      wait_idle();
    end
    for (int delay = 0; delay < 8; delay++) begin
      local_index = 40 + delay;
      base = window_base(local_index);
      send(local_index, base + 2);
      send(local_index, base);
      cycles(delay);
      bus_write(12'h081, ~(32'd1 << (local_index % 32)));
      bus_wait();
      bus_write(12'h081, 32'hFFFF_FFFF);
      bus_wait();
      generator_sync();
      wait_idle();
    end

    note("register writes beside grants to the same domain: enable over enable, then a disable");
    for (int round = 0; round < 16; round++) begin
      local_index = 20 + round % 4;
      set_active(local_index, local_index);
      generator_sync();
      generate_aligned = 1;
      cycles(8 + round);
      bus_write(12'(local_index), domain_ctrl(1, 6'($urandom)));
      bus_wait();
      cycles(round % 3);
      bus_write(12'h080, 32'hFFFF_FFFF);
      bus_wait();
      cycles(round % 5);
      bus_write(12'(local_index), domain_ctrl(0, 0));
      bus_wait();
      generator_stop();
      wait_sent();
      bus_write(12'(local_index), domain_ctrl(1, 6'($urandom)));
      bus_wait();
      generator_sync();
      wait_idle();
    end

    note("DOMAIN_ENABLE words under out-of-order traffic in every domain");
    unblock = 1;
    set_active(0, DOMAINS - 1);
    generator_sync();
    generate_random = 1;
    ready_mode = RANDOM;
    ready_percent = 80;
    for (int round = 0; round < 20; round++) begin
      case (round / 4)
        0: pattern = 32'h0;
        1: pattern = $urandom;
        2: pattern = ~(32'd1 << $urandom_range(31));
        3: pattern = 32'h5555_5555 << (round % 2);
        default: pattern = $urandom & $urandom;
      endcase
      bus_write(12'h080 + 12'(round % 4), pattern);
      bus_wait();
      cycles(30);
      bus_write(12'h080 + 12'(round % 4), 32'hFFFF_FFFF);
      bus_wait();
      cycles(30);
    end
    generator_stop();
    ready_mode = ALWAYS;
    wait_sent();
    fill_windows();
    wait_idle();
    unblock = 0;

    note("bank conflicts: every domain of one skew in order");
    set_active(0, DOMAINS - 1, 8);
    generator_sync();
    generate_aligned = 1;
    cycles(800);
    generator_stop();
    wait_idle();

    note("output queue: the write pointer moved by k, then all seven spares filled under out_ready low");
    for (int round = 0; round < 8; round++) begin
      ready_mode = FORCED;
      ready_forced = 0;
      for (int number = 0; number <= round; number++)
        send(60 + number, window_base(60 + number));
      wait_sent();
      cycles(20);
      ready_forced = 1;
      wait_idle();
      ready_forced = 0;
      for (int local_index = 60; local_index < 72; local_index++)
        for (int number = 0; number < 2; number++)
          send(local_index, window_base(local_index) + 6'(number));
      wait_sent();
      cycles(30);
      ready_forced = 1;
      wait_idle();
    end
    ready_mode = ALWAYS;

    // window clear: slots held behind missing heads, ready domains behind a held output, a
    // completion in flight, then a march
    note("window clear");
    ready_mode = FORCED;
    ready_forced = 0;
    for (int local_index = 0; local_index < 30; local_index++) begin
      send(local_index, window_base(local_index) + 2);
      send(local_index, window_base(local_index) + 5);
    end
    for (int local_index = 30; local_index < 40; local_index++) begin
      send(local_index, window_base(local_index));
      send(local_index, window_base(local_index) + 1);
    end
    wait_sent();
    cycles(20);
    bus_write(12'd50, domain_ctrl(0, 0));
    bus_write(12'd50, domain_ctrl(1, 6'd9));
    bus_wait();
    bist(0);
    ready_mode = ALWAYS;
    generator_sync();
    wait_idle();

    note("a one-cycle start under traffic");
    set_active(0, DOMAINS - 1);
    generator_sync();
    generate_random = 1;
    cycles(300);
    bist(1);
    generator_sync();
    cycles(300);
    generator_stop();
    wait_sent();
    fill_windows();
    wait_idle();
  endtask

  task automatic random_bus_access();
    int       local_index;
    bit [31:0] data;

    local_index = (active.size() > 0 && $urandom_range(1)) ? active[$urandom_range(active.size() - 1)] : $urandom_range(127);
    data = $urandom;
    case ($urandom_range(9))
      0, 1: begin
        data[0] = ($urandom_range(99) < 60);
        bus_write(12'(local_index), data);
      end
      2: bus_write(12'h080 + 12'($urandom_range(3)), ~($urandom & $urandom & $urandom));
      3: bus_write(12'h080 + 12'($urandom_range(3)), $urandom_range(1) ? 32'hFFFF_FFFF : data);
      4: bus_read($urandom_range(1) ? 12'(local_index) : 12'h080 + 12'($urandom_range(3)));
      5: bus_read(12'h100 + 12'($urandom_range(11)));
      6: bus_write(12'h100 + 12'($urandom_range(9)), data);
      7: bus_write($urandom_range(1) ? 12'($urandom_range(DOMAINS, 127)) : 12'($urandom_range(12'h084, 12'hFFF)), data);
      default: bus_write(12'(local_index), domain_ctrl(1, 6'($urandom)));
    endcase
  endtask

  task automatic traffic_phase();
    int first;
    int last;

    first = $urandom_range(DOMAINS - 1);
    last = $urandom_range(first, DOMAINS - 1);
    set_active(first, last, $urandom_range(1, 8));
    if ($urandom_range(99) < 30)
      generator_sync();
    generate_random = $urandom_range(1);
    generate_aligned = !generate_random;
    ready_mode = $urandom_range(3);
    ready_percent = $urandom_range(10, 100);
    ready_forced = ($urandom_range(99) < 80);
    offer_percent = $urandom_range(30, 100);
    bad_percent = $urandom_range(0, 12);
    repeat ($urandom_range(100, 600)) begin
      @(posedge core_clk);
      if ($urandom_range(99) < 5 && bus_queue.size() < 2)
        random_bus_access();
    end
  endtask

  task automatic run_random();
    int choice;

    unblock = 1;
    while (cycle < length) begin
      choice = $urandom_range(99);
      if (choice < 5)
        bist($urandom_range(1) ? 0 : $urandom_range(1, 3));
      else if (choice < 10)
        reset_slice($urandom_range(1, 8));
      else if (choice < 16) begin
        generator_sync();
        fill_windows();
      end else
        traffic_phase();
    end
    generator_stop();
    ready_mode = ALWAYS;
    offer_percent = 100;
    wait_idle(0);
  endtask

  initial begin
    #400000;
    fail("watchdog: run did not finish");
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "sustained";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", length))
      length = 20000;
    void'($urandom(seed));
    #0.1;
    rst_n = 0;
    resets++;
    repeat (8) @(negedge core_clk);
    rst_n = 1;
    cycles(4);
    generator_sync();
    case (test)
      "sustained": run_sustained();
      "random":    run_random();
      "corner":    run_corner();
      default:     fail($sformatf("no test named %s", test));
    endcase

    // a reset in mid-traffic ends every run
    set_active(0, 15);
    generator_sync();
    generate_random = 1;
    cycles(50);
    reset_slice(6);
    send(1, 0);
    wait_idle();

    report();
    if (test == "corner")
      check_corners();
    $display("LOCKSTEP PASS cycles %0d checks %0d", judged, checks);
    $finish;
  end

  task automatic check_corners();
    for (int index = 0; index < TERMS; index++)
      if (term_alone_updates[index] == 0)
        fail($sformatf("corner not reached: window gate term %s alone in an update", term_name[index]));
    for (int entry = 0; entry < SPARES; entry++)
      if (spare_writes[entry] == 0)
        fail($sformatf("corner not reached: spare entry %0d written", entry));
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_commits[bank] == 0)
        fail($sformatf("corner not reached: commit to bank %0d", bank));
    for (int word = 0; word < 4; word++)
      if (word_writes[word] == 0)
        fail($sformatf("corner not reached: DOMAIN_ENABLE word %0d written", word));
    if (pending_loads == 0 || march_writes == 0)
      fail("corner not reached: pending load or march write");
    if (cancels_control == 0 || cancels_word == 0)
      fail("corner not reached: cancel by DOMAIN_CTRL and by DOMAIN_ENABLE");
    if (commit_grant_same == 0 || write_grant_same == 0 || turn_off_grant_same == 0)
      fail("corner not reached: commit or write beside a grant to the same domain");
    if (conflicts == 0 || spares_full == 0 || clears == 0)
      fail("corner not reached: bank conflict, full output queue or window clear");
  endtask

endmodule
