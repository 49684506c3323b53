`timescale 1ns/1ps

module rob_top_revision_tb;

  import rob_model_pkg::*;

  localparam int ALWAYS = 0;
  localparam int TOGGLE = 1;
  localparam int RANDOM = 2;
  localparam int FORCED = 3;

  localparam bit [31:0] ID_VALUE = 32'h524F_4202;

  // run options
  string test;
  int    seed;
  real   core_period;
  real   reg_phase;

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
      test = "workload";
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

  rob_model model = new(128);

  // core side state
  int          cycle = 0;
  bit          judge = 0;
  bit [79:0]   port_queue [8][$];
  int          offer_percent = 100;
  bit          hold_cluster = 0;
  int          egress_mode [2] = '{ALWAYS, ALWAYS};
  int          egress_percent = 50;
  bit [1:0]    egress_forced = 2'b11;
  bit          quiet_cluster = 0;
  bit          quiet_egress = 0;
  real         first_ready_time = -1.0;
  real         first_valid_time = -1.0;
  int          egress_seen [2] = '{0, 0};
  int          sent_cycle [bit [63:0]];
  int          latency_seen = -1;
  bit [7:0]    offer_taken = 0;

  // slice inputs that the model holds behind a completion waiting beyond its window
  bit          slice_waiting [4] = '{0, 0, 0, 0};
  bit [79:0]   slice_backlog [4][$];

  // uncertain completions: sent to a domain while its disable was crossing
  bit          uncertain_domain [512];
  int          uncertain_sent = 0;

  // generator
  bit          generate_random = 0;
  bit          generate_aligned = 0;
  int          active [$];
  int unsigned dispatched [512];
  int          pool_domain [$];
  bit [5:0]    pool_sequence [$];
  int          aligned_pointer = 0;
  bit [7:0]    generator_ports = 8'hFF;

  // reset tracking
  int  core_fall_edges = 0;
  int  core_rise_edges = 1000;
  bit  core_pin_last = 0;
  real core_fall_time = 0.0;
  real core_rise_time = -1000.0;
  int  reg_fall_edges = 0;
  int  reg_rise_edges = 1000;
  bit  reg_pin_last = 0;
  bit  reg_judge = 0;

  // model entry for a completion taken at a cluster port
  function void take(int port, bit [79:0] word);
    int domain;
    int slice;
    outcome_t outcome;

    if (^word[79:0] !== 1'b0) begin
      model.parity_error(port);
      return;
    end
    domain = int'(word[78:70]);
    slice = model.slice_of(domain);
    if (uncertain_domain[domain]) begin
      uncertain_sent++;
      return;
    end
    if (slice_waiting[slice]) begin
      slice_backlog[slice].push_back(word);
      return;
    end
    outcome = model.complete(domain, word[69:64], word[63:0]);
    if (outcome == WAITING) begin
      slice_waiting[slice] = 1;
      slice_backlog[slice].push_front(word);
    end
  endfunction

  // retry the waiting completion of a slice and whatever queued behind it
  function void retry(int slice);
    bit [79:0] word;
    outcome_t outcome;

    while (slice_backlog[slice].size() > 0) begin
      word = slice_backlog[slice][0];
      if (uncertain_domain[int'(word[78:70])]) begin
        void'(slice_backlog[slice].pop_front());
        uncertain_sent++;
        continue;
      end
      model.waiting[slice] = 0;
      outcome = model.complete(int'(word[78:70]), word[69:64], word[63:0]);
      if (outcome == WAITING) begin
        slice_waiting[slice] = 1;
        return;
      end
      void'(slice_backlog[slice].pop_front());
    end
    slice_waiting[slice] = 0;
  endfunction

  function void retry_all();
    for (int slice = 0; slice < 4; slice++)
      retry(slice);
  endfunction

  // generator
  function void dispatch();
    int domain;
    int port;

    if (generate_random) begin
      foreach (active[index]) begin
        domain = active[index];
        while (dispatched[domain] - model.retired[domain] < 8) begin
          pool_domain.push_back(domain);
          pool_sequence.push_back(6'(dispatched[domain]));
          dispatched[domain]++;
        end
      end
    end
    for (port = 0; port < 8; port++)
      if (generator_ports[port] && port_queue[port].size() == 0 && pool_domain.size() > 0)
        pick(port);
    if (generate_aligned) begin
      for (int step = 0; step < 16; step++) begin
        domain = active[aligned_pointer];
        port = aligned_pointer % 8;
        if (dispatched[domain] - model.retired[domain] >= 8 || port_queue[port].size() >= 4)
          break;
        queue_completion(port, domain, 6'(dispatched[domain]));
        dispatched[domain]++;
        aligned_pointer = (aligned_pointer + 1) % active.size();
      end
    end
  endfunction

  function void pick(int port);
    int index;
    int last;

    index = $urandom_range(pool_domain.size() - 1);
    last = pool_domain.size() - 1;
    queue_completion(port, pool_domain[index], pool_sequence[index]);
    pool_domain[index] = pool_domain[last];
    pool_sequence[index] = pool_sequence[last];
    void'(pool_domain.pop_back());
    void'(pool_sequence.pop_back());
  endfunction

  function void queue_completion(int port, int domain, bit [5:0] number);
    port_queue[port].push_back(make_completion(domain, number, make_descriptor(domain, number)));
  endfunction

  // dispatched sequences still in the pool are sent, so no window is left with a gap
  function void generator_stop();
    generate_random = 0;
    generate_aligned = 0;
  endfunction

  function void generator_flush();
    generator_stop();
    pool_domain.delete();
    pool_sequence.delete();
  endfunction

  // the generator continues each domain from its current expected sequence
  function void generator_sync();
    for (int domain = 0; domain < 512; domain++) begin
      dispatched[domain] = model.expected[domain];
      model.retired[domain] = model.expected[domain];
    end
    aligned_pointer = 0;
  endfunction

  function void set_active(int first_local, int last_local, int slices = 4'b1111, int step = 1);
    active.delete();
    for (int local_index = first_local; local_index <= last_local; local_index += step)
      for (int slice = 0; slice < 4; slice++)
        if (slices[slice])
          active.push_back(local_index * 4 + slice);
  endfunction

  // reset pins as each clock sees them
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_fall_edges = core_pin_last ? 1 : core_fall_edges + 1;
    end else begin
      core_rise_edges = core_pin_last ? core_rise_edges + 1 : 1;
    end
    core_pin_last = core_rst_n;
    if (!judge && !core_rst_n && core_fall_edges >= 6)
      judge = 1;
    cycle++;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_fall_edges = reg_pin_last ? 1 : reg_fall_edges + 1;
    else
      reg_rise_edges = reg_pin_last ? reg_rise_edges + 1 : 1;
    reg_pin_last = reg_rst_n;
    if (!reg_judge && !reg_rst_n && reg_fall_edges >= 4)
      reg_judge = 1;
  end

  always @(posedge core_rst_n)
    core_rise_time = $realtime;

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  // ports are driven and sampled just after the falling edge, so the values seen are the ones
  // that the next rising edge takes, clear of races with the gated clocks inside
  always @(negedge core_clk) begin
    #0.01;
    dispatch();

    // offers for the coming edge
    for (int port = 0; port < 8; port++) begin
      if (hold_cluster)
        cpl_valid[port] = 0;
      else if (cpl_valid[port] && !offer_taken[port])
        cpl_valid[port] = 1;
      else if (port_queue[port].size() > 0 && $urandom_range(99) < offer_percent) begin
        cpl_valid[port] = 1;
        cpl_data[port] = port_queue[port][0];
      end else
        cpl_valid[port] = 0;
      offer_taken[port] = 0;
    end
    for (int port = 0; port < 2; port++)
      case (egress_mode[port])
        ALWAYS: eg_ready[port] = 1;
        TOGGLE: eg_ready[port] = !eg_ready[port];
        RANDOM: eg_ready[port] = ($urandom_range(99) < egress_percent);
        default: eg_ready[port] = egress_forced[port];
      endcase

    // transfers at the coming edge
    if (judge) begin
      if ((!core_pin_last && core_fall_edges >= 4) || (core_pin_last && core_rise_edges <= 3)) begin
        if (cpl_ready !== 8'h00)
          fail($sformatf("cpl ready %b during core reset", cpl_ready));
        if (eg_valid !== 2'b00)
          fail($sformatf("eg valid %b during core reset", eg_valid));
      end
      if (quiet_cluster && cpl_ready !== 8'h00 && first_ready_time < 0)
        first_ready_time = $realtime;
      if (quiet_egress && eg_valid !== 2'b00 && first_valid_time < 0)
        first_valid_time = $realtime;
      if (^cpl_ready === 1'bx || ^eg_valid === 1'bx)
        fail("unknown ready or valid after reset");

      for (int port = 0; port < 2; port++)
        if (eg_valid[port] === 1 && eg_ready[port]) begin
          egress_seen[port]++;
          if (sent_cycle.exists(eg_data[port]))
            latency_seen = cycle - sent_cycle[eg_data[port]];
          if (!model.egress(port, eg_data[port]))
            fail(model.last_error);
        end

      for (int port = 0; port < 8; port++)
        if (cpl_valid[port] && cpl_ready[port] === 1) begin
          sent_cycle[cpl_data[port][63:0]] = cycle;
          take(port, cpl_data[port]);
          void'(port_queue[port].pop_front());
          offer_taken[port] = 1;
        end
    end
  end

  // register port: csr_ack is one cycle, answers a request and keeps out of resets
  bit  ack_last = 0;
  real ack_time = 0.0;

  always @(negedge reg_clk) begin
    if (reg_judge) begin
      if (csr_ack !== 0 && csr_ack !== 1)
        fail("csr_ack unknown after reset");
      if (csr_ack === 1) begin
        ack_time = $realtime;
        if (ack_last)
          fail("csr_ack high for two cycles");
        if (!csr_req)
          fail($sformatf("csr_ack without a request (address %h)", csr_addr));
        if ((!reg_pin_last && reg_fall_edges >= 3) || (reg_pin_last && reg_rise_edges <= 2))
          fail("csr_ack during register reset");
        if (!core_rst_n && $realtime - core_fall_time > 24.0)
          fail($sformatf("csr_ack during core reset, %0.1f ns after it fell", $realtime - core_fall_time));
        if (core_rst_n && $realtime - core_rise_time < 4.0 * core_period)
          fail($sformatf("csr_ack %0.1f ns after the core reset rose", $realtime - core_rise_time));
      end
    end
    ack_last = (csr_ack === 1);
  end

  // register access; the duration counts reg_clk edges from the first that takes the request
  // to the one that takes csr_ack, and is checked where no reset overlaps the access
  bit [31:0] csr_result;

  task automatic csr_access(bit write, bit [15:0] address, bit [31:0] data, bit timed = 1);
    int cycles;

    @(negedge reg_clk);
    #0.01;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    cycles = 2;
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
    if (write && csr_result !== 0)
      fail($sformatf("write to %h returned %h", address, csr_result));
    if (timed && (cycles < 8 || cycles > 16))
      fail($sformatf("access to %h took %0d reg_clk cycles", address, cycles));
  endtask

  task automatic csr_write_to(bit [15:0] address, bit [31:0] data);
    csr_access(1, address, data);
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

  task automatic expect_domain(int domain);
    expect_register(slice_address(model.slice_of(domain), model.local_of(domain)), domain_ctrl_value(domain),
                    $sformatf("DOMAIN_CTRL of domain %0d", domain));
  endtask

  // the model moves first, because the write acts at a core edge before csr_ack returns
  task automatic set_domain_ctrl(int domain, bit enable, bit [5:0] load);
    update_domain(domain, enable, load);
    csr_write_to(slice_address(model.slice_of(domain), model.local_of(domain)), {18'd0, load, 7'd0, enable});
  endtask

  function void update_domain(int domain, bit enable, bit [5:0] load);
    model.set_enable(domain, enable, load);
    if (!enable)
      for (int slice = 0; slice < 4; slice++)
        if (slice_waiting[slice] && int'(slice_backlog[slice][0][78:70]) == domain) begin
          void'(slice_backlog[slice].pop_front());
          model.discard_waiting(slice);
          slice_waiting[slice] = 0;
        end
    retry_all();
  endfunction

  // STICKY of a slice, bits 3:0 as given; bit 4 (CONFLICT, revision 0x02) as CONFLICT_COUNT read
  // before and after it shows: set if conflicts were seen by the first read, clear if none by the last
  task automatic expect_sticky(int slice, bit [3:0] low, string name);
    bit [31:0] count;
    bit [31:0] word;
    bit        early;

    csr_read(slice_address(slice, 'h109), count);
    model.conflicts_seen(slice, count);
    early = model.sticky[slice][4];
    csr_read(slice_address(slice, 'h100), word);
    csr_read(slice_address(slice, 'h109), count);
    model.conflicts_seen(slice, count);
    if (word !== {27'd0, early, low} && word !== {27'd0, model.sticky[slice][4], low})
      fail($sformatf("%s (%h) read %h, expected %h", name, slice_address(slice, 'h100), word,
                     {27'd0, model.sticky[slice][4], low}));
  endtask

  // every counter and sticky bit against the model
  task automatic expect_counters();
    for (int slice = 0; slice < 4; slice++) begin
      expect_sticky(slice, model.sticky[slice][3:0], $sformatf("STICKY of slice %0d", slice));
      expect_register(slice_address(slice, 'h103), model.accept_count[slice], $sformatf("ACCEPT_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h104), model.release_count[slice], $sformatf("RELEASE_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h105), model.duplicate_count[slice], $sformatf("DUPLICATE_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h106), model.stale_count[slice], $sformatf("STALE_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h107), model.disabled_count[slice], $sformatf("DISABLED_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h108), model.unimpl_count[slice], $sformatf("UNIMPL_COUNT of slice %0d", slice));
    end
    for (int port = 0; port < 8; port++)
      expect_register(16'h010 + port, model.parity_count[port], $sformatf("PARITY_COUNT[%0d]", port));
    expect_register(16'h018, {24'd0, model.parity_sticky}, "PARITY_STICKY");
    expect_register(16'h020, model.egress_count[0], "EGRESS_COUNT[0]");
    expect_register(16'h021, model.egress_count[1], "EGRESS_COUNT[1]");
  endtask

  task automatic clear_counters();
    for (int slice = 0; slice < 4; slice++) begin
      csr_write_to(slice_address(slice, 'h100), 32'hF);
      for (int offset = 'h102; offset <= 'h109; offset++)
        csr_write_to(slice_address(slice, offset), 32'hFFFF_FFFF);
      model.sticky_write(slice, 32'hF);
      model.conflict_count[slice] = 0;
      model.accept_count[slice] = 0;
      model.release_count[slice] = 0;
      model.duplicate_count[slice] = 0;
      model.stale_count[slice] = 0;
      model.disabled_count[slice] = 0;
      model.unimpl_count[slice] = 0;
    end
    for (int port = 0; port < 8; port++) begin
      csr_write_to(16'h010 + port, 32'h1);
      model.parity_count[port] = 0;
    end
    csr_write_to(16'h018, 32'hFF);
    model.parity_sticky = 0;
    csr_write_to(16'h020, 32'h0);
    csr_write_to(16'h021, 32'h5);
    model.egress_count[0] = 0;
    model.egress_count[1] = 0;
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function bit cluster_idle();
    for (int port = 0; port < 8; port++)
      if (port_queue[port].size() > 0 || cpl_valid[port])
        return 0;
    return pool_domain.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 5000);
    int waited;

    waited = 0;
    while (!(cluster_idle() && model.outstanding() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles, %0d descriptors due", limit, model.outstanding()));
        for (int domain = 0; domain < 512; domain++)
          if (model.due[domain].size() > 0) begin
            $display("  domain %0d: %0d due, expected %0d", domain, model.due[domain].size(), model.expected[domain]);
            model.release_uncertain(domain);
          end
        for (int port = 0; port < 8; port++)
          port_queue[port].delete();
        generator_flush();
        return;
      end
    end
    cycles(24);
  endtask

  function bit [63:0] send(int port, int domain, bit [5:0] number);
    bit [63:0] word;

    word = make_descriptor(domain, number);
    port_queue[port].push_back(make_completion(domain, number, word));
    return word;
  endfunction

  function void send_bad_parity(int port, int domain, bit [5:0] number);
    bit [79:0] word;

    word = make_completion(domain, number, make_descriptor(domain, number));
    word[79] = !word[79];
    port_queue[port].push_back(word);
  endfunction

  task automatic wait_ports(bit [7:0] ports);
    bit busy;

    do begin
      @(posedge core_clk);
      busy = 0;
      for (int port = 0; port < 8; port++)
        if (ports[port] && (port_queue[port].size() > 0 || cpl_valid[port]))
          busy = 1;
    end while (busy);
  endtask

  task automatic wait_sent();
    while (!cluster_idle())
      @(posedge core_clk);
    cycles(2);
  endtask

  // start-up: both resets from time zero, longer than the minimum
  task automatic start_engine();
    core_rst_n = 0;
    reg_rst_n = 0;
    #50;
    @(negedge core_clk);
    core_rst_n = 1;
    #(0.9);
    reg_rst_n = 1;
    cycles(12);
    @(posedge reg_clk);
    @(posedge reg_clk);
    @(posedge reg_clk);
    discover_domains();
  endtask

  // implemented domains per slice, from the enables after reset
  task automatic discover_domains();
    bit [31:0] word;
    int implemented;

    implemented = 0;
    for (int index = 0; index < 4; index++) begin
      csr_read(slice_address(0, 'h080 + index), word);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if (word[bit_index] === 1)
          implemented++;
    end
    if (implemented < 96 || implemented > 128)
      fail($sformatf("%0d domains enabled after reset", implemented));
    model.domains = implemented;
    model.reset();
  endtask

  // core reset alone, pin low for length ns; cluster sources drop their offers with it
  task automatic core_reset(real length);
    core_rst_n = 0;
    hold_cluster = 1;
    generator_flush();
    for (int port = 0; port < 8; port++)
      port_queue[port].delete();
    for (int domain = 0; domain < 512; domain++)
      model.release_uncertain(domain);
    #(length);
    core_rst_n = 1;
    model.reset();
    for (int slice = 0; slice < 4; slice++) begin
      slice_waiting[slice] = 0;
      slice_backlog[slice].delete();
    end
    generator_sync();
    hold_cluster = 0;
  endtask

  // sweeps over every implemented domain of every slice, the four slices side by side
  task automatic send_expected_all();
    for (int local_index = 0; local_index < model.domains; local_index++)
      for (int slice = 0; slice < 4; slice++)
        void'(send((local_index + slice) % 8, local_index * 4 + slice, model.expected[local_index * 4 + slice]));
    wait_idle();
  endtask

  // a write beside the grant of the head, to the slot after it and to one further on, then every slot used twice
  task automatic sweep_traffic();
    int domain;
    int port;
    bit [5:0] first [4];

    for (int local_index = 0; local_index < model.domains; local_index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        domain = local_index * 4 + slice;
        port = slice + 4 * (local_index % 2);
        first[slice] = model.expected[domain];
        void'(send(port, domain, first[slice]));
        void'(send(port, domain, first[slice] + 2));
      end
      wait_idle();
      for (int slice = 0; slice < 4; slice++) begin
        domain = local_index * 4 + slice;
        port = slice + 4 * (local_index % 2);
        void'(send(port, domain, first[slice] + 1));
        for (int number = 3; number < 11; number++)
          void'(send(port, domain, first[slice] + 6'(number)));
      end
      wait_idle();
      for (int slice = 0; slice < 4; slice++) begin
        domain = local_index * 4 + slice;
        port = slice + 4 * (local_index % 2);
        for (int number = 11; number < 19; number++)
          void'(send(port, domain, first[slice] + 6'(number)));
      end
      wait_idle();
    end
  endtask

  function bit [31:0] enable_word(int slice, int index);
    bit [31:0] word;

    for (int bit_index = 0; bit_index < 32; bit_index++)
      word[bit_index] = model.enable[(32 * index + bit_index) * 4 + slice];
    return word;
  endfunction

  task automatic write_enable_word(int slice, int index, bit [31:0] word);
    int domain;

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      domain = (32 * index + bit_index) * 4 + slice;
      update_domain(domain, word[bit_index], model.expected[domain] + 8);
    end
    csr_write_to(slice_address(slice, 'h080 + index), word);
  endtask

  // random enable words read back in every slice, then a restart of everything at old + 8
  task automatic sweep_enables();
    for (int round = 0; round < 6; round++) begin
      for (int slice = 0; slice < 4; slice++)
        for (int index = 0; index < 4; index++)
          write_enable_word(slice, index, $urandom);
      for (int slice = 0; slice < 4; slice++)
        for (int index = 0; index < 4; index++)
          expect_register(slice_address(slice, 'h080 + index), enable_word(slice, index),
                          $sformatf("DOMAIN_ENABLE[%0d] of slice %0d after a random write", index, slice));
    end
    for (int slice = 0; slice < 4; slice++)
      for (int index = 0; index < 4; index++)
        write_enable_word(slice, index, 32'hFFFF_FFFF);
    send_expected_all();
  endtask

  // every domain disabled, restarted through DOMAIN_CTRL at a loaded value, then written with all ones
  task automatic sweep_restart();
    int domain;

    for (int slice = 0; slice < 4; slice++)
      for (int index = 0; index < 4; index++)
        write_enable_word(slice, index, 32'h0);
    for (int local_index = 0; local_index < model.domains; local_index++)
      for (int slice = 0; slice < 4; slice++)
        set_domain_ctrl(local_index * 4 + slice, 1, 6'($urandom));
    send_expected_all();
    for (int slice = 0; slice < 4; slice++)
      for (int index = 0; index < 4; index++)
        write_enable_word(slice, index, 32'hFFFF_FFFF);
    send_expected_all();
  endtask

  // ---------------------------------------------------------------------------------------------
  // revision 0x02 runs

  bit [31:0] word_read;

  // core edge that the reg_clk domain's request reaches: the bench counts core edges from the
  // first one after the reg_clk edge that takes csr_req, so a register write acts at a fixed
  // count of them whatever the phase of the two clocks (checked by calibrate_same_edge)
  real last_core_rise = 0.0;

  always @(posedge core_clk)
    last_core_rise = $realtime;

  // a write whose csr_req is taken by a reg_clk edge well clear of every core edge, with one
  // parity error on each port of error_ports transferred at the core edge 'at' counted from the
  // first core edge after that reg_clk edge (at >= 2)
  task automatic aligned_write(bit [15:0] address, bit [31:0] data, bit [7:0] error_ports, int at);
    real distance;
    int  waited;

    // the previous handshake back at zero, so the request rises at the first edge
    repeat (8) @(negedge reg_clk);
    waited = 0;
    forever begin
      @(negedge reg_clk);
      distance = $realtime + 2.0 - last_core_rise;
      while (distance >= core_period)
        distance -= core_period;
      if (distance > 0.15 && core_period - distance > 0.15)
        break;
      waited++;
      if (waited > 100) begin
        fail("no reg_clk edge clear of the core edges");
        break;
      end
    end
    #0.01;
    fork
      begin
        csr_req = 1;
        csr_write = 1;
        csr_addr = address;
        csr_wdata = data;
        @(negedge reg_clk);
        while (csr_ack !== 1)
          @(negedge reg_clk);
        csr_result = csr_rdata;
        @(negedge reg_clk);
        #0.01;
        csr_req = 0;
        csr_write = 0;
      end
      if (error_ports != 0) begin
        @(posedge reg_clk);
        @(posedge core_clk);
        for (int edge_count = 2; edge_count < at; edge_count++)
          @(posedge core_clk);
        // offered after the falling edge before core edge 'at', taken at it
        @(negedge core_clk);
        for (int port = 0; port < 8; port++)
          if (error_ports[port])
            send_bad_parity(port, port * 4 + 1, 0);
      end
    join
    wait_sent();
    cycles(10);
  endtask

  // the write's edge against the count of one error, from a counter at 0: 0 afterwards while the
  // error counts at or before the write's edge, 1 once it counts after it; same is the last of
  // the zeros, where the clear and the count meet on one edge
  task automatic calibrate_same_edge(int port, output int same);
    bit [31:0] value;
    bit        seen_zero;
    bit        seen_one;

    same = -1;
    seen_zero = 0;
    seen_one = 0;
    for (int at = 2; at <= 24; at++) begin
      csr_write_to(16'h010 + port, 0);
      model.parity_count[port] = 0;
      aligned_write(16'h010 + port, 0, 8'(1 << port), at);
      csr_read(16'h010 + port, value);
      if (value > 1)
        fail($sformatf("PARITY_COUNT[%0d] %0d after a write with one error at edge %0d", port, value, at));
      if (value == 0) begin
        if (seen_one)
          fail($sformatf("PARITY_COUNT[%0d]: a write with one error at edge %0d cleared it, after one at an earlier edge counted",
                         port, at));
        seen_zero = 1;
        same = at;
      end else begin
        seen_one = 1;
      end
      model.parity_count[port] = value;
    end
    if (!seen_zero || !seen_one)
      fail($sformatf("PARITY_COUNT[%0d]: no edge found at which a write meets an error (%0d %0d)", port, seen_zero, seen_one));
    $display("NOTE port %0d: a write meets an error counted at core edge %0d", port, same);
  endtask

  task automatic expect_parity(string when);
    for (int port = 0; port < 8; port++)
      expect_register(16'h010 + port, model.parity_count[port], $sformatf("PARITY_COUNT[%0d] %s", port, when));
    expect_register(16'h018, {24'd0, model.parity_sticky}, $sformatf("PARITY_STICKY %s", when));
  endtask

  // the ID
  task automatic run_id();
    expect_register(16'h000, 32'h524F_4202, "ID");
    csr_write_to(16'h000, 32'hFFFF_FFFF);
    expect_register(16'h000, 32'h524F_4202, "ID after a write");
    csr_read(16'h000, word_read);
    if (word_read[7:0] !== 8'h02)
      fail($sformatf("ID revision byte %h, expected 02", word_read[7:0]));
    expect_counters();
  endtask

  // every port's parity counter to 0xFFFF, errors beyond it, and writes on the edge of a count
  task automatic run_parity();
    int same [2];
    int count;

    // the write's edge against an error's, on two ports
    calibrate_same_edge(0, same[0]);
    calibrate_same_edge(1, same[1]);
    if (same[0] != same[1])
      fail($sformatf("ports 0 and 1 count an error at edges %0d and %0d", same[0], same[1]));
    clear_counters();
    expect_counters();

    // 65,534 errors on all eight ports at once, one a cycle
    count = 65534;
    for (int number = 0; number < count; number++)
      for (int port = 0; port < 8; port++)
        send_bad_parity(port, port * 4 + 1, 6'(number));
    wait_sent();
    cycles(20);
    for (int port = 0; port < 8; port++)
      if (model.parity_count[port] != 32'hFFFE)
        fail($sformatf("model PARITY_COUNT[%0d] %0d after 65,534 errors", port, model.parity_count[port]));
    expect_parity("after 65,534 errors");

    // at 0xFFFE: PARITY_COUNT[0] written on the edge at which its error counts reads 0, the
    // other seven count to 0xFFFF
    aligned_write(16'h010, 32'hFFFF_FFFF, 8'hFF, same[0]);
    model.parity_count[0] = 0;
    expect_parity("after a write to port 0 at 0xFFFE on the edge of a count");

    // at 0xFFFF: errors leave the counters at 0xFFFF and set the sticky bits
    csr_write_to(16'h018, 32'hFF);
    model.parity_sticky = 0;
    expect_register(16'h018, 0, "PARITY_STICKY after a clear at 0xFFFF");
    for (int number = 0; number < 3; number++)
      for (int port = 1; port < 8; port++)
        send_bad_parity(port, port * 4 + 1, 6'(number));
    wait_sent();
    cycles(20);
    expect_parity("after three errors at 0xFFFF");
    csr_write_to(16'h018, 32'hFF);
    model.parity_sticky = 0;
    for (int port = 0; port < 8; port++)
      send_bad_parity(port, port * 4 + 1, 6'd9);
    wait_sent();
    cycles(20);
    expect_parity("after one error a port, 0xFFFF on ports 1 to 7");

    // at 0xFFFF: PARITY_COUNT[1] written on the edge at which an error would count reads 0
    aligned_write(16'h011, 0, 8'hFE, same[1]);
    model.parity_count[1] = 0;
    expect_parity("after a write to port 1 at 0xFFFF on the edge of a count");

    // at 0xFFFF: a write one edge before a count leaves 1, one edge after it 0
    aligned_write(16'h013, 0, 8'b0000_1000, same[1] + 1);
    model.parity_count[3] = 1;
    expect_parity("after a write to port 3 at 0xFFFF one edge before a count");
    aligned_write(16'h014, 0, 8'b0001_0000, same[1] - 1);
    model.parity_count[4] = 0;
    expect_parity("after a write to port 4 at 0xFFFF one edge after a count");

    // at 0xFFFF a plain write clears, and the counter counts again
    csr_write_to(16'h012, 32'h1234);
    model.parity_count[2] = 0;
    expect_parity("after a write to port 2 at 0xFFFF");
    send_bad_parity(2, 2 * 4 + 1, 0);
    send_bad_parity(5, 5 * 4 + 1, 0);
    wait_sent();
    cycles(20);
    expect_parity("after an error at ports 2 and 5");

    // a core reset clears them
    core_reset(40.0);
    cycles(10);
    expect_counters();
  endtask

  // aligned colliding traffic in the slices given: locals eight apart share a bank at every sequence
  task automatic collide(bit [3:0] slices, int length);
    set_active(0, 88, slices, 8);
    generator_sync();
    generate_aligned = 1;
    cycles(length);
    generator_stop();
    wait_idle();
  endtask

  task automatic expect_sticky_exact(int slice, string name);
    expect_register(slice_address(slice, 'h100), model.sticky_value(slice), $sformatf("STICKY of slice %0d %s", slice, name));
  endtask

  // CONFLICT in each slice: set by conflicts, kept by a write of 0, cleared by a write of 1,
  // set while CONFLICT_COUNT is cleared, read at bit 4, cleared by core reset
  task automatic run_conflict_bit();
    bit [31:0] count;
    int        clears;

    for (int slice = 0; slice < 4; slice++) begin
      csr_write_to(slice_address(slice, 'h100), 32'h1F);
      csr_write_to(slice_address(slice, 'h109), 0);
      model.sticky_write(slice, 32'h1F);
      model.conflict_count[slice] = 0;
    end
    for (int slice = 0; slice < 4; slice++)
      expect_sticky_exact(slice, "after a clear of every bit");

    for (int slice = 0; slice < 4; slice++) begin
      // conflicts in this slice alone
      collide(4'(1 << slice), 500);
      csr_read(slice_address(slice, 'h109), count);
      if (count == 0)
        fail($sformatf("CONFLICT_COUNT of slice %0d is 0 after colliding traffic", slice));
      model.conflicts_seen(slice, count);
      for (int other = 0; other < 4; other++) begin
        if (other != slice) begin
          csr_read(slice_address(other, 'h109), word_read);
          model.conflicts_seen(other, word_read);
        end
        expect_sticky_exact(other, $sformatf("after conflicts in slice %0d", slice));
      end
      if (model.sticky[slice][4] !== 1)
        fail("model: CONFLICT not set by conflicts");

      // a write of 0 to bit 4 keeps it, a write of 1 clears it
      csr_write_to(slice_address(slice, 'h100), 32'h0F);
      model.sticky_write(slice, 32'h0F);
      expect_sticky_exact(slice, "after a write of 0x0F");
      csr_write_to(slice_address(slice, 'h100), 32'hFFFF_FFEF);
      model.sticky_write(slice, 32'hFFFF_FFEF);
      expect_sticky_exact(slice, "after a write of 0xFFFFFFEF");
      csr_write_to(slice_address(slice, 'h100), 32'h10);
      model.sticky_write(slice, 32'h10);
      expect_sticky_exact(slice, "after a write of 0x10");
      expect_register(slice_address(slice, 'h109), count, $sformatf("CONFLICT_COUNT of slice %0d after the sticky writes", slice));

      // conflicts while CONFLICT_COUNT is cleared again and again: bit 4 is set all the same
      fork
        collide(4'(1 << slice), 500);
        begin
          clears = 0;
          while (generate_aligned || clears == 0) begin
            csr_write_to(slice_address(slice, 'h109), 0);
            clears++;
          end
        end
      join
      csr_write_to(slice_address(slice, 'h109), 0);
      model.conflict_count[slice] = 0;
      model.sticky[slice][4] = 1;
      expect_sticky_exact(slice, "after conflicts with CONFLICT_COUNT cleared throughout");
      csr_write_to(slice_address(slice, 'h100), 32'h1F);
      model.sticky_write(slice, 32'h1F);
      expect_sticky_exact(slice, "after a write of 0x1F");
    end

    // conflicts in all four, then a core reset
    collide(4'b1111, 500);
    for (int slice = 0; slice < 4; slice++) begin
      csr_read(slice_address(slice, 'h109), count);
      if (count == 0)
        fail($sformatf("CONFLICT_COUNT of slice %0d is 0 after colliding traffic in all slices", slice));
      model.conflicts_seen(slice, count);
      expect_sticky_exact(slice, "after conflicts in all slices");
    end
    core_reset(40.0);
    cycles(10);
    for (int slice = 0; slice < 4; slice++) begin
      expect_sticky_exact(slice, "after a core reset");
      expect_register(slice_address(slice, 'h109), 0, $sformatf("CONFLICT_COUNT of slice %0d after a core reset", slice));
    end
    expect_counters();
  endtask

  // watchdog
  initial begin
    #400000;
    fail("watchdog: run did not finish");
    $display("REVISION FAIL");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($urandom(seed));
    #0.1;
    void'($urandom(seed));
    start_engine();
    case (test)
      "id":       run_id();
      "parity":   run_parity();
      "conflict": run_conflict_bit();
      default:    fail($sformatf("no run named %s", test));
    endcase
    cycles(20);
    if (model.outstanding() != 0)
      fail($sformatf("%0d descriptors never left", model.outstanding()));
    if (errors == 0) begin
      $display("REVISION 0x02 %s: PASS", test);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("REVISION 0x02 %s: FAIL (%0d errors)", test, errors);
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
