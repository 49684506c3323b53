`timescale 1ns/1ps

module rob_top_d128_tb;

  import rob_model_pkg::*;

  localparam int DOMAINS = 128;
  localparam int FIRST_NEW = 104;

  localparam int ALWAYS = 0;
  localparam int FORCED = 1;

  string test;
  int    seed;
  real   core_period;
  real   reg_phase;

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
      test = "upper_locals";
    reg_phase = 0.53 + 0.31 * (seed % 7);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #2.0 reg_clk = ~reg_clk;
      end
    join
  end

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

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [35:0] scan_in = 0;
  wire  [35:0] scan_out;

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

  int errors = 0;
  int cycle = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  rob_model model = new(DOMAINS);

  // cluster side
  bit          judge = 0;
  bit [79:0]   port_queue [8][$];
  bit [7:0]    offer_taken = 0;

  // egress side
  int          egress_mode [2] = '{ALWAYS, ALWAYS};
  bit [1:0]    egress_forced = 2'b11;
  int          egress_seen [2] = '{0, 0};
  int          slice_seen [4] = '{0, 0, 0, 0};
  bit          record_order = 0;
  int          release_order [4][$];

  // slice inputs held behind a waiting completion
  bit          slice_waiting [4] = '{0, 0, 0, 0};
  bit [79:0]   slice_backlog [4][$];

  // in-window traffic generator
  bit          generate_pool = 0;
  int          active [$];
  int unsigned dispatched [512];
  int          pool_domain [$];
  bit [5:0]    pool_sequence [$];

  always @(posedge core_clk)
    cycle++;

  function int slice_of(int domain);
    return domain & 3;
  endfunction

  function int local_of(int domain);
    return domain >> 2;
  endfunction

  function int domain_at(int slice, int local_index);
    return 4 * local_index + slice;
  endfunction

  // one cluster port per domain keeps its completions in order
  function int port_for(int domain);
    return (local_of(domain) + 3 * slice_of(domain)) % 8;
  endfunction

  function void take(int port, bit [79:0] word);
    int domain;
    int slice;

    if (^word !== 1'b0) begin
      model.parity_error(port);
      return;
    end
    domain = int'(word[78:70]);
    slice = slice_of(domain);
    if (slice_waiting[slice]) begin
      slice_backlog[slice].push_back(word);
      return;
    end
    if (model.complete(domain, word[69:64], word[63:0]) == WAITING) begin
      slice_waiting[slice] = 1;
      slice_backlog[slice].push_front(word);
    end
  endfunction

  function void retry(int slice);
    bit [79:0] word;

    while (slice_backlog[slice].size() > 0) begin
      word = slice_backlog[slice][0];
      model.waiting[slice] = 0;
      if (model.complete(int'(word[78:70]), word[69:64], word[63:0]) == WAITING)
        return;
      void'(slice_backlog[slice].pop_front());
    end
    slice_waiting[slice] = 0;
  endfunction

  function bit [63:0] send(int domain, bit [5:0] number);
    bit [63:0] word;

    word = make_descriptor(domain, number);
    port_queue[port_for(domain)].push_back(make_completion(domain, number, word));
    return word;
  endfunction

  function void generate_traffic();
    int domain;
    int index;
    int last;

    if (generate_pool)
      foreach (active[position]) begin
        domain = active[position];
        while (dispatched[domain] - model.retired[domain] < 8) begin
          pool_domain.push_back(domain);
          pool_sequence.push_back(6'(dispatched[domain]));
          dispatched[domain]++;
        end
      end
    for (int port = 0; port < 8; port++)
      if (port_queue[port].size() == 0 && pool_domain.size() > 0) begin
        index = $urandom_range(pool_domain.size() - 1);
        last = pool_domain.size() - 1;
        domain = pool_domain[index];
        port_queue[port].push_back(make_completion(domain, pool_sequence[index],
                                                   make_descriptor(domain, pool_sequence[index])));
        pool_domain[index] = pool_domain[last];
        pool_sequence[index] = pool_sequence[last];
        void'(pool_domain.pop_back());
        void'(pool_sequence.pop_back());
      end
  endfunction

  function void set_active(int first_local, int last_local, int slices);
    active.delete();
    for (int local_index = first_local; local_index <= last_local; local_index++)
      for (int slice = 0; slice < 4; slice++)
        if (slices[slice])
          active.push_back(domain_at(slice, local_index));
  endfunction

  function void generator_sync();
    for (int domain = 0; domain < 512; domain++) begin
      dispatched[domain] = model.expected[domain];
      model.retired[domain] = model.expected[domain];
    end
  endfunction

  // ports are driven and sampled just after the falling edge, so the values seen are the ones
  // that the next rising edge takes
  always @(negedge core_clk) begin
    int domain;

    #0.01;
    generate_traffic();
    for (int port = 0; port < 8; port++) begin
      if (cpl_valid[port] && !offer_taken[port])
        cpl_valid[port] = 1;
      else if (port_queue[port].size() > 0) begin
        cpl_valid[port] = 1;
        cpl_data[port] = port_queue[port][0];
      end else
        cpl_valid[port] = 0;
      offer_taken[port] = 0;
    end
    for (int port = 0; port < 2; port++)
      case (egress_mode[port])
        ALWAYS: eg_ready[port] = 1;
        default: eg_ready[port] = egress_forced[port];
      endcase

    if (judge) begin
      if (^cpl_ready === 1'bx || ^eg_valid === 1'bx)
        fail("unknown ready or valid after reset");
      for (int port = 0; port < 2; port++)
        if (eg_valid[port] === 1 && eg_ready[port]) begin
          egress_seen[port]++;
          domain = descriptor_domain(eg_data[port]);
          slice_seen[slice_of(domain)]++;
          if (record_order)
            release_order[slice_of(domain)].push_back(local_of(domain));
          if (!model.egress(port, eg_data[port]))
            fail(model.last_error);
        end
      for (int port = 0; port < 8; port++)
        if (cpl_valid[port] && cpl_ready[port] === 1) begin
          take(port, cpl_data[port]);
          void'(port_queue[port].pop_front());
          offer_taken[port] = 1;
        end
    end
  end

  // register port
  bit ack_last = 0;

  always @(negedge reg_clk) begin
    if (judge) begin
      if (csr_ack !== 0 && csr_ack !== 1)
        fail("csr_ack unknown");
      if (csr_ack === 1 && ack_last)
        fail("csr_ack high for two cycles");
      if (csr_ack === 1 && !csr_req)
        fail("csr_ack without a request");
    end
    ack_last = (csr_ack === 1);
  end

  bit [31:0] csr_result;

  task automatic csr_access(bit write, bit [15:0] address, bit [31:0] data);
    int count;

    @(negedge reg_clk);
    #0.01;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    count = 2;
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1)
        break;
      count++;
      if (count > 3000) begin
        fail($sformatf("no csr_ack for address %h", address));
        break;
      end
    end
    csr_result = csr_rdata;
    @(negedge reg_clk);
    #0.01;
    csr_req = 0;
    csr_write = 0;
    if (write && csr_result !== 0)
      fail($sformatf("write to %h returned %h", address, csr_result));
    if (count < 8 || count > 16)
      fail($sformatf("access to %h took %0d reg_clk cycles", address, count));
  endtask

  task automatic csr_read(bit [15:0] address, output bit [31:0] data);
    csr_access(0, address, 0);
    data = csr_result;
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string name);
    csr_access(0, address, 0);
    if (csr_result !== value)
      fail($sformatf("%s (%h) read %h, expected %h", name, address, csr_result, value));
  endtask

  function bit [15:0] slice_address(int slice, int offset);
    return 16'(((slice + 1) << 12) | offset);
  endfunction

  function bit [31:0] domain_ctrl_value(int domain);
    return {8'd0, model.enable[domain] ? model.held[domain] : 8'd0, 2'd0, model.expected[domain], 7'd0, model.enable[domain]};
  endfunction

  task automatic expect_domain(int domain, string name = "");
    expect_register(slice_address(slice_of(domain), local_of(domain)), domain_ctrl_value(domain),
                    $sformatf("DOMAIN_CTRL[%0d] of slice %0d%s", local_of(domain), slice_of(domain), name));
  endtask

  function bit [31:0] enable_word(int slice, int index);
    bit [31:0] word;

    for (int position = 0; position < 32; position++)
      word[position] = model.enable[domain_at(slice, 32 * index + position)];
    return word;
  endfunction

  task automatic expect_enable_word(int slice, int index, string name);
    expect_register(slice_address(slice, 'h080 + index), enable_word(slice, index),
                    $sformatf("DOMAIN_ENABLE[%0d] of slice %0d %s", index, slice, name));
  endtask

  // the model moves first, because the write acts at a core edge before csr_ack returns
  function void update_domain(int domain, bit enable, bit [5:0] load);
    int slice;

    slice = slice_of(domain);
    model.set_enable(domain, enable, load);
    if (!enable && slice_waiting[slice] && int'(slice_backlog[slice][0][78:70]) == domain) begin
      void'(slice_backlog[slice].pop_front());
      model.discard_waiting(slice);
      slice_waiting[slice] = 0;
    end
    retry(slice);
  endfunction

  task automatic set_domain_ctrl(int domain, bit enable, bit [5:0] load);
    update_domain(domain, enable, load);
    csr_access(1, slice_address(slice_of(domain), local_of(domain)), {18'd0, load, 7'd0, enable});
  endtask

  task automatic write_enable_word(int slice, int index, bit [31:0] word);
    int domain;

    for (int position = 0; position < 32; position++) begin
      domain = domain_at(slice, 32 * index + position);
      update_domain(domain, word[position], model.expected[domain] + 6'd8);
    end
    csr_access(1, slice_address(slice, 'h080 + index), word);
  endtask

  // STICKY, bit 4 bracketed by CONFLICT_COUNT
  task automatic expect_sticky(int slice, string name);
    bit [31:0] count;
    bit [31:0] word;
    bit        early;

    csr_read(slice_address(slice, 'h109), count);
    model.conflicts_seen(slice, count);
    early = model.sticky[slice][4];
    csr_read(slice_address(slice, 'h100), word);
    csr_read(slice_address(slice, 'h109), count);
    model.conflicts_seen(slice, count);
    if (word !== {27'd0, early, model.sticky[slice][3:0]} && word !== model.sticky_value(slice))
      fail($sformatf("STICKY of slice %0d %s read %h, expected %h", slice, name, word, model.sticky_value(slice)));
  endtask

  task automatic expect_counters(string name);
    for (int slice = 0; slice < 4; slice++) begin
      expect_sticky(slice, name);
      expect_register(slice_address(slice, 'h103), model.accept_count[slice], $sformatf("ACCEPT_COUNT of slice %0d %s", slice, name));
      expect_register(slice_address(slice, 'h104), model.release_count[slice], $sformatf("RELEASE_COUNT of slice %0d %s", slice, name));
      expect_register(slice_address(slice, 'h105), model.duplicate_count[slice], $sformatf("DUPLICATE_COUNT of slice %0d %s", slice, name));
      expect_register(slice_address(slice, 'h106), model.stale_count[slice], $sformatf("STALE_COUNT of slice %0d %s", slice, name));
      expect_register(slice_address(slice, 'h107), model.disabled_count[slice], $sformatf("DISABLED_COUNT of slice %0d %s", slice, name));
      expect_register(slice_address(slice, 'h108), model.unimpl_count[slice], $sformatf("UNIMPL_COUNT of slice %0d %s", slice, name));
    end
    expect_register(16'h020, model.egress_count[0], $sformatf("EGRESS_COUNT[0] %s", name));
    expect_register(16'h021, model.egress_count[1], $sformatf("EGRESS_COUNT[1] %s", name));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function bit cluster_idle();
    for (int port = 0; port < 8; port++)
      if (port_queue[port].size() > 0 || cpl_valid[port])
        return 0;
    return pool_domain.size() == 0;
  endfunction

  task automatic wait_sent(int quiet = 20);
    int waited;

    waited = 0;
    while (!cluster_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 8000) begin
        fail("cluster ports still busy after 8000 cycles");
        for (int port = 0; port < 8; port++)
          port_queue[port].delete();
        pool_domain.delete();
        pool_sequence.delete();
      end
    end
    cycles(quiet);
  endtask

  task automatic wait_idle(int limit = 8000);
    int waited;

    waited = 0;
    while (!(cluster_idle() && model.outstanding() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles, %0d descriptors due", limit, model.outstanding()));
        for (int domain = 0; domain < 512; domain++)
          if (model.due[domain].size() > 0) begin
            $display("  local %0d of slice %0d: %0d due, expected %0d", local_of(domain), slice_of(domain),
                     model.due[domain].size(), model.expected[domain]);
            model.due[domain].delete();
          end
        for (int port = 0; port < 8; port++)
          port_queue[port].delete();
        generate_pool = 0;
        pool_domain.delete();
        pool_sequence.delete();
        return;
      end
    end
    cycles(24);
  endtask

  // start-up and domains per slice
  task automatic start_engine(output int implemented);
    bit [31:0] word;
    int count;

    core_rst_n = 0;
    reg_rst_n = 0;
    #50;
    @(negedge core_clk);
    core_rst_n = 1;
    #(0.9);
    reg_rst_n = 1;
    cycles(12);
    repeat (3) @(posedge reg_clk);
    judge = 1;
    implemented = -1;
    for (int slice = 0; slice < 4; slice++) begin
      count = 0;
      for (int index = 0; index < 4; index++) begin
        csr_read(slice_address(slice, 'h080 + index), word);
        for (int position = 0; position < 32; position++)
          if (word[position] === 1)
            count++;
      end
      if (implemented >= 0 && count != implemented)
        fail($sformatf("slice %0d has %0d domains enabled after reset, slice 0 has %0d", slice, count, implemented));
      if (slice == 0)
        implemented = count;
    end
    $display("NOTE %0d domains enabled in each slice after reset", implemented);
  endtask

  // local indices 104 to 127 of each slice
  task automatic run_upper_locals();
    int        domain;
    bit [5:0]  first;
    bit [5:0]  load;
    bit [31:0] word;
    int        order [8];

    for (int slice = 0; slice < 4; slice++) begin
      expect_enable_word(slice, 3, "after reset");
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++)
        expect_domain(domain_at(slice, local_index), " after reset");

      // off through word 3, on at a loaded EXPECTED
      write_enable_word(slice, 3, 32'h0000_00FF);
      expect_enable_word(slice, 3, "with 104 to 127 off");
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        expect_domain(domain, " while disabled");
        load = 6'(7 * local_index + 13 * slice + 5);
        set_domain_ctrl(domain, 1, load);
        expect_domain(domain, " after the restart at a loaded EXPECTED");
      end
      expect_enable_word(slice, 3, "after the restarts");

      // a write over an enabled domain
      domain = domain_at(slice, 117);
      set_domain_ctrl(domain, 1, model.expected[domain] + 6'd20);
      expect_domain(domain, " after a write over an enabled domain");
    end

    // windows in order, then shuffled
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        first = model.expected[domain];
        for (int number = 0; number < 8; number++)
          void'(send(domain, first + 6'(number)));
      end
    wait_idle();
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        first = model.expected[domain];
        foreach (order[index])
          order[index] = index;
        order.shuffle();
        if (order[0] == 0) begin
          order[0] = order[7];
          order[7] = 0;
        end
        foreach (order[index])
          void'(send(domain, first + 6'(order[index])));
      end
    wait_idle();
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index += 3)
        expect_domain(domain_at(slice, local_index), " after the window sweeps");

    // duplicates, then stale copies
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        void'(send(domain, model.expected[domain] + 6'd3));
      end
    wait_sent();
    for (int slice = 0; slice < 4; slice++) begin
      expect_domain(domain_at(slice, FIRST_NEW + slice), " with one slot held");
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        void'(send(domain, model.expected[domain] + 6'd3));
      end
    end
    wait_sent();
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        first = model.expected[domain];
        for (int number = 0; number < 3; number++)
          void'(send(domain, first + 6'(number)));
      end
    wait_idle();
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        void'(send(domain, model.expected[domain] - 6'd1));
        void'(send(domain, model.expected[domain] - 6'd8));
      end
    wait_idle();
    expect_counters("after duplicates and stale copies");

    // disable with completions held
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        first = model.expected[domain];
        void'(send(domain, first + 6'd1));
        void'(send(domain, first + 6'd2));
        void'(send(domain, first + 6'(3 + local_index % 5)));
      end
    wait_sent();
    for (int slice = 0; slice < 4; slice++) begin
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++)
        expect_domain(domain_at(slice, local_index), " with completions held");
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index += 2)
        set_domain_ctrl(domain_at(slice, local_index), 0, 6'h3F);
      word = enable_word(slice, 3);
      for (int local_index = FIRST_NEW + 1; local_index < DOMAINS; local_index += 2)
        word[local_index - 96] = 0;
      write_enable_word(slice, 3, word);
      expect_enable_word(slice, 3, "after the disables");
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++)
        expect_domain(domain_at(slice, local_index), " after the disable");
    end

    // discarded while disabled
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        void'(send(domain, model.expected[domain]));
      end
    wait_idle();

    // restart at old + 8, a stale straggler
    for (int slice = 0; slice < 4; slice++) begin
      word = enable_word(slice, 3);
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index += 2)
        word[local_index - 96] = 1;
      write_enable_word(slice, 3, word);
      for (int local_index = FIRST_NEW + 1; local_index < DOMAINS; local_index += 2) begin
        domain = domain_at(slice, local_index);
        set_domain_ctrl(domain, 1, model.expected[domain] + 6'd8);
      end
      expect_enable_word(slice, 3, "after the restarts at old + 8");
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++)
        expect_domain(domain_at(slice, local_index), " after the restart at old + 8");
    end
    for (int slice = 0; slice < 4; slice++)
      for (int local_index = FIRST_NEW; local_index < DOMAINS; local_index++) begin
        domain = domain_at(slice, local_index);
        first = model.expected[domain];
        void'(send(domain, first - 6'd6));
        void'(send(domain, first + 6'd1));
        void'(send(domain, first));
      end
    wait_idle();

    // wait beyond the window, ended by a disable
    for (int slice = 0; slice < 4; slice++) begin
      domain = domain_at(slice, (slice == 0) ? 127 : FIRST_NEW + 2 * slice + 1);
      first = model.expected[domain];
      void'(send(domain, first + 6'd11));
      wait_sent(10);
      void'(send(domain_at(slice, 100), model.expected[domain_at(slice, 100)]));
      wait_sent(30);
      if (!slice_waiting[slice])
        fail($sformatf("the model does not see the completion of slice %0d waiting", slice));
      if (model.due[domain_at(slice, 100)].size() != 0)
        fail($sformatf("slice %0d: a completion behind a waiting one was not held", slice));
      expect_register(slice_address(slice, 'h101), {1'b1, 17'd0, first + 6'd11, 1'b0, 7'(local_of(domain))},
                      $sformatf("WAIT_STATUS of slice %0d while local %0d waits", slice, local_of(domain)));
      set_domain_ctrl(domain, 0, 0);
      wait_idle();
      expect_register(slice_address(slice, 'h101), {18'd0, first + 6'd11, 1'b0, 7'(local_of(domain))},
                      $sformatf("WAIT_STATUS of slice %0d after the disable", slice));
      set_domain_ctrl(domain, 1, model.expected[domain] + 6'd8);
      expect_domain(domain, " after the wait");
      void'(send(domain, model.expected[domain]));
      wait_idle();
    end
    expect_counters("at the end");
  endtask

  // Releases of the tested slices in round-robin order, each against its own RTL pointer. The
  // partner slice on the same egress port fills the release FIFO with eg_ready low, so nothing of
  // the tested slice leaves after its leading domain has used its output credits. Then every
  // member becomes ready while no grant can happen, and the order is checked once eg_ready rises.
  task automatic stalled_round(int tested [2], int leader [2], int counts [2][DOMAINS], string name);
    int        slice;
    int        partner;
    int        domain;
    int        granted [2];
    int        sent [2];
    bit [5:0]  base [2];
    bit        open;
    int        errors_before;
    int        leading;
    int        pointer;
    int        next;
    int        total;
    int        extra;
    int        first_member [2];
    int        pending [DOMAINS];
    bit [5:0]  first;
    bit [31:0] word;
    int        order [$];

    egress_mode = '{FORCED, FORCED};
    egress_forced = 2'b00;

    // partners fill the FIFOs
    for (int index = 0; index < 2; index++) begin
      partner = tested[index] ^ 1;
      for (int local_index = 0; local_index < DOMAINS; local_index++) begin
        domain = domain_at(partner, local_index);
        first = model.expected[domain];
        for (int number = 0; number < 5; number++)
          void'(send(domain, first + 6'(number)));
      end
    end
    wait_sent(80);

    // The leading domain takes the output credits, 8 sequences at a time while it is granted all
    // that it holds, and its EXPECTED shows how many it was granted. A partner on the low side of
    // the merge stops with the FIFO one short of full, so the leader may take that entry too.
    for (int index = 0; index < 2; index++) begin
      sent[index] = 0;
      granted[index] = 0;
      base[index] = model.expected[domain_at(tested[index], leader[index])];
    end
    for (int batch = 0; batch < 4; batch++) begin
      for (int index = 0; index < 2; index++)
        if (granted[index] == sent[index]) begin
          for (int number = 0; number < 8; number++)
            void'(send(domain_at(tested[index], leader[index]), base[index] + 6'(sent[index] + number)));
          sent[index] += 8;
        end
      wait_sent(40);
      open = 0;
      for (int index = 0; index < 2; index++) begin
        csr_read(slice_address(tested[index], leader[index]), word);
        granted[index] = int'(6'(word[13:8] - base[index]));
        open = open || granted[index] == sent[index];
      end
      if (!open)
        break;
    end
    for (int index = 0; index < 2; index++)
      if (granted[index] == sent[index])
        fail($sformatf("%s: slice %0d was granted all %0d sequences of local %0d, its output did not stop", name,
                       tested[index], sent[index], leader[index]));

    // members, shuffled over the ports
    for (int index = 0; index < 2; index++) begin
      slice = tested[index];
      order.delete();
      for (int local_index = 0; local_index < DOMAINS; local_index++)
        if (counts[index][local_index] > 0)
          order.push_back(local_index);
      order.shuffle();
      first_member[index] = -1;
      foreach (order[position]) begin
        domain = domain_at(slice, order[position]);
        extra = counts[index][order[position]];
        // the leader's later sequences stay inside the window that its grants moved
        if (order[position] == leader[index] && extra > granted[index] + 8 - sent[index])
          extra = granted[index] + 8 - sent[index];
        counts[index][order[position]] = extra;
        first = model.expected[domain];
        for (int number = 0; number < extra; number++)
          void'(send(domain, first + 6'(number)));
      end
      for (int step = 1; step < DOMAINS && first_member[index] < 0; step++)
        if (counts[index][(leader[index] + step) % DOMAINS] > 0)
          first_member[index] = (leader[index] + step) % DOMAINS;
    end
    wait_sent(40);

    // output still stopped
    for (int index = 0; index < 2; index++) begin
      slice = tested[index];
      csr_read(slice_address(slice, leader[index]), word);
      if (word[13:8] !== base[index] + 6'(granted[index]))
        fail($sformatf("%s: slice %0d granted while its output was held; the order cannot be judged", name, slice));
      if (first_member[index] >= 0 && first_member[index] != leader[index]) begin
        domain = domain_at(slice, first_member[index]);
        csr_read(slice_address(slice, first_member[index]), word);
        if (word[13:8] !== model.expected[domain] - 6'(counts[index][first_member[index]]))
          fail($sformatf("%s: slice %0d granted local %0d while its output was held", name, slice, first_member[index]));
      end
    end

    for (int slice_index = 0; slice_index < 4; slice_index++)
      release_order[slice_index].delete();
    record_order = 1;
    egress_mode = '{ALWAYS, ALWAYS};
    wait_idle();
    record_order = 0;

    for (int index = 0; index < 2; index++) begin
      slice = tested[index];
      errors_before = errors;
      leading = 0;
      while (leading < release_order[slice].size() && release_order[slice][leading] == leader[index])
        leading++;
      if (leading != granted[index]) begin
        fail($sformatf("%s: slice %0d released local %0d %0d times first, it was granted %0d", name, slice,
                       leader[index], leading, granted[index]));
        continue;
      end
      total = 0;
      for (int local_index = 0; local_index < DOMAINS; local_index++) begin
        pending[local_index] = counts[index][local_index];
        total += pending[local_index];
      end
      pending[leader[index]] += sent[index] - granted[index];
      total += sent[index] - granted[index];
      if (release_order[slice].size() != leading + total)
        fail($sformatf("%s: slice %0d released %0d descriptors, expected %0d", name, slice,
                       release_order[slice].size(), leading + total));
      pointer = leader[index];
      for (int position = leading; position < release_order[slice].size(); position++) begin
        next = -1;
        for (int step = 1; step <= DOMAINS && next < 0; step++)
          if (pending[(pointer + step) % DOMAINS] > 0)
            next = (pointer + step) % DOMAINS;
        if (next < 0)
          break;
        if (release_order[slice][position] != next) begin
          fail($sformatf("%s: slice %0d release %0d is local %0d, expected %0d after %0d", name, slice, position,
                         release_order[slice][position], next, pointer));
          break;
        end
        pending[next]--;
        pointer = next;
      end
      if (errors == errors_before)
        $display("NOTE %s: slice %0d, %0d releases from local %0d in round-robin order, %0d of the leader first", name,
                 slice, release_order[slice].size(), leader[index], leading);
    end
  endtask

  // every domain busy
  task automatic run_fairness();
    int tested [2];
    int leader [2];
    int counts [2][DOMAINS];

    for (int round = 0; round < 2; round++) begin
      tested = '{round, 2 + round};
      for (int index = 0; index < 2; index++) begin
        leader[index] = $urandom_range(DOMAINS - 1);
        for (int local_index = 0; local_index < DOMAINS; local_index++)
          counts[index][local_index] = $urandom_range(1, 4);
      end
      stalled_round(tested, leader, counts, "fairness");
    end
    expect_counters("after the fairness rounds");
  endtask

  // members as local and count pairs
  task automatic wrap_case(int leader_local, int members [$], string name);
    int tested [2];
    int leader [2];
    int counts [2][DOMAINS];

    for (int round = 0; round < 2; round++) begin
      tested = '{round, 2 + round};
      for (int index = 0; index < 2; index++) begin
        leader[index] = leader_local;
        for (int local_index = 0; local_index < DOMAINS; local_index++)
          counts[index][local_index] = 0;
        for (int position = 0; position + 1 < members.size(); position += 2)
          counts[index][members[position]] = members[position + 1];
      end
      stalled_round(tested, leader, counts, name);
    end
  endtask

  task automatic run_wrap();
    int members [$];

    wrap_case(127, '{0, 2, 1, 1, 126, 1, 64, 1}, "wrap from 127");
    wrap_case(126, '{127, 2, 0, 1, 125, 1}, "wrap through 127");
    wrap_case(119, '{120, 1, 127, 1, 0, 1, 118, 2}, "wrap from group 14");
    wrap_case(0, '{127, 2, 1, 1}, "wrap from 0");
    members.delete();
    for (int local_index = 0; local_index < DOMAINS - 1; local_index++) begin
      members.push_back(local_index);
      members.push_back(1);
    end
    wrap_case(127, members, "lap from 127");

    // lap by lap over every domain
    for (int slice = 0; slice < 4; slice++)
      for (int round = 0; round < 4; round++)
        for (int local_index = 0; local_index < DOMAINS; local_index++)
          void'(send(domain_at(slice, local_index), model.expected[domain_at(slice, local_index)] + 6'(round)));
    wait_idle();
    expect_counters("after the wrap cases");
  endtask

  // every local index, none unimplemented
  task automatic run_no_unimpl();
    int        domain;
    bit [5:0]  first;
    bit [31:0] word;
    int        edges [8] = '{31, 32, 95, 96, 103, 104, 126, 127};

    for (int domain_index = 0; domain_index < 512; domain_index++)
      void'(send(domain_index, model.expected[domain_index]));
    wait_idle();
    for (int domain_index = 0; domain_index < 512; domain_index++) begin
      first = model.expected[domain_index];
      void'(send(domain_index, first + 6'd1));
      void'(send(domain_index, first + 6'd1));
      void'(send(domain_index, first));
    end
    wait_idle();
    for (int domain_index = 0; domain_index < 512; domain_index++)
      void'(send(domain_index, model.expected[domain_index] - 6'd2));
    wait_idle();
    expect_counters("after every domain");

    // disabled at the enable word edges
    for (int slice = 0; slice < 4; slice++)
      foreach (edges[index]) begin
        domain = domain_at(slice, edges[index]);
        set_domain_ctrl(domain, 0, 0);
        void'(send(domain, model.expected[domain]));
      end
    wait_idle();
    for (int slice = 0; slice < 4; slice++)
      foreach (edges[index]) begin
        domain = domain_at(slice, edges[index]);
        set_domain_ctrl(domain, 1, model.expected[domain] + 6'd8);
      end

    set_active(0, DOMAINS - 1, 4'b1111);
    generator_sync();
    generate_pool = 1;
    cycles(3000);
    generate_pool = 0;
    wait_idle();

    for (int slice = 0; slice < 4; slice++) begin
      expect_register(slice_address(slice, 'h108), 0, $sformatf("UNIMPL_COUNT of slice %0d", slice));
      csr_read(slice_address(slice, 'h100), word);
      if (word[2] !== 0)
        fail($sformatf("STICKY of slice %0d reads %h, UNIMPLEMENTED set", slice, word));
      for (int index = 0; index < 4; index++)
        expect_enable_word(slice, index, "at the end");
    end
    expect_counters("after the random traffic");
  endtask

  // releases per 1000 cycles, of one slice or of both ports (slice -1)
  task automatic measure(int slice, int warm, int window, output int rate);
    int first;

    cycles(warm);
    first = (slice >= 0) ? slice_seen[slice] : egress_seen[0] + egress_seen[1];
    cycles(window);
    rate = (((slice >= 0) ? slice_seen[slice] : egress_seen[0] + egress_seen[1]) - first) * 1000 / window;
  endtask

  // sustained in-window traffic
  task automatic run_rates(int implemented);
    int rate;
    int lowest;
    int all;

    // Windows over every domain take about 2,000 cycles to reach their steady fill, so each count
    // starts 2,400 cycles into its traffic. After 400 the egress count read 1839 per 1000 cycles.
    lowest = 1000;
    for (int slice = 0; slice < 4; slice++) begin
      set_active(0, implemented - 1, 4'(1 << slice));
      generator_sync();
      generate_pool = 1;
      measure(slice, 2400, 2000, rate);
      generate_pool = 0;
      wait_idle();
      $display("NOTE rates: slice %0d releases %0d per 1000 cycles over %0d domains", slice, rate, implemented);
      if (rate > 1000)
        fail($sformatf("slice %0d released %0d per 1000 cycles, above one per cycle", slice, rate));
      if (rate < lowest)
        lowest = rate;
    end

    set_active(0, implemented - 1, 4'b1111);
    generator_sync();
    generate_pool = 1;
    measure(-1, 2400, 2000, all);
    generate_pool = 0;
    wait_idle();

    $display("FIGURE domains_per_slice %0d", implemented);
    $display("FIGURE slice_release_per_kcycle %0d", lowest);
    $display("FIGURE egress_per_kcycle %0d", all);
    if (all < 1980)
      fail($sformatf("egress rate %0d per 1000 cycles with every slice busy, below 1980", all));
    expect_counters("after the rates");
  endtask

  initial begin
    #400000;
    fail("watchdog: run did not finish");
    for (int port = 0; port < 8; port++)
      $display("  cluster port %0d: %0d queued, valid %b ready %b", port, port_queue[port].size(), cpl_valid[port], cpl_ready[port]);
    for (int port = 0; port < 2; port++)
      $display("  egress port %0d: %0d due, %0d seen, valid %b ready %b", port, model.outstanding_port(port),
               egress_seen[port], eg_valid[port], eg_ready[port]);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    int implemented;
    int begun;

    void'($urandom(seed));
    #0.1;
    void'($urandom(seed));
    start_engine(implemented);

    // only the rates run on a part with fewer domains
    if (test == "rates") begin
      model.domains = implemented;
    end else if (implemented != DOMAINS) begin
      fail($sformatf("%0d domains enabled after reset, the part has %0d", implemented, DOMAINS));
    end
    model.reset();
    begun = cycle;
    case (test)
      "upper_locals": run_upper_locals();
      "fairness":     run_fairness();
      "wrap":         run_wrap();
      "no_unimpl":    run_no_unimpl();
      "rates":        run_rates(implemented);
      default:        fail($sformatf("no test named %s", test));
    endcase
    cycles(20);
    if (model.outstanding() != 0)
      fail($sformatf("%0d descriptors never left", model.outstanding()));
    $display("NOTE %s: %0d core cycles", test, cycle - begun);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
