`timescale 1ns/1ps

module rob_top_tb;

  import rob_model_pkg::*;

  localparam int ALWAYS = 0;
  localparam int TOGGLE = 1;
  localparam int RANDOM = 2;
  localparam int FORCED = 3;

  localparam bit [31:0] ID_VALUE = 32'h524F_4201;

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

  // every counter and sticky bit against the model
  task automatic expect_counters();
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(slice_address(slice, 'h100), {28'd0, model.sticky[slice]}, $sformatf("STICKY of slice %0d", slice));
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
      model.sticky[slice] = 0;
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

  // runs
  task automatic run_rate(bit aligned);
    int first;
    int count;
    int rate;

    set_active(0, 23);
    generator_sync();
    generate_random = !aligned;
    generate_aligned = aligned;
    cycles(400);
    first = egress_seen[0] + egress_seen[1];
    cycles(2000);
    count = egress_seen[0] + egress_seen[1] - first;
    rate = count / 2;
    generator_stop();
    wait_idle();
    $display("FIGURE egress_per_kcycle %0d", rate);
    if (rate < 1980)
      fail($sformatf("egress rate %0d per 1000 cycles, below 1980", rate));
    expect_counters();
  endtask

  task automatic run_latency();
    int domains [4] = '{0, 5, 38, 123};
    int ports [4] = '{0, 3, 5, 7};
    int worst;

    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      latency_seen = -1;
      void'(send(ports[trial], domains[trial], 0));
      wait_idle();
      if (latency_seen != 12)
        fail($sformatf("latency %0d cycles for domain %0d, expected 12", latency_seen, domains[trial]));
      if (latency_seen > worst)
        worst = latency_seen;
    end
    $display("FIGURE latency_cycles %0d", worst);
    expect_counters();
  endtask

  task automatic run_bist(bit stuck);
    string  path;
    int     stuck_slice;
    int     stuck_bank;
    int     stuck_port;
    int     stuck_macro;
    bit [31:0] fail_slice;
    bit [31:0] fail_fifo;
    bit [31:0] status;
    bit [31:0] count;
    real    start;
    real    finish;
    int     polls;

    fail_slice = 0;
    fail_fifo = 0;
    if (stuck) begin
      if (!$value$plusargs("bist_stuck=%s", path))
        fail("bist_stuck run without +bist_stuck");
      else if ($sscanf(path, "u_slice%d.g_bank[%d]", stuck_slice, stuck_bank) == 2)
        fail_slice[8 * stuck_slice + stuck_bank] = 1;
      else if ($sscanf(path, "u_fifo%d.u_sram%d", stuck_port, stuck_macro) == 2)
        fail_fifo[2 * stuck_port + stuck_macro] = 1;
      else
        fail($sformatf("cannot name the macro of %s", path));
    end

    // windows hold descriptors, FIFO and egress register hold more, nothing may survive
    egress_mode[0] = FORCED;
    egress_mode[1] = FORCED;
    egress_forced = 2'b00;
    for (int index = 0; index < 6; index++)
      void'(send(index, index * 4 + (index % 4), 0));
    for (int index = 0; index < 4; index++)
      void'(send(7, 40 + index, 3));
    set_domain_ctrl(44 * 4 + 1, 0, 0);
    wait_sent();
    cycles(30);
    expect_register(16'h001, 0, "BIST_CTRL before a march");

    start = $realtime;
    csr_write_to(16'h001, 1);
    csr_read(16'h001, status);
    if (status[0] !== 1 || status[1] !== 0)
      fail($sformatf("BIST_CTRL %h just after the start", status));
    model.march();
    quiet_cluster = 1;
    quiet_egress = 1;
    egress_forced = 2'b11;
    for (int port = 0; port < 8; port++)
      void'(send(port, port * 4 + 200, 0));

    // a second start while busy is ignored
    csr_write_to(16'h001, 1);
    polls = 0;
    do begin
      csr_read(16'h001, status);
      polls++;
    end while (status[1] !== 1 && polls < 200);
    finish = $realtime;
    quiet_cluster = 0;
    quiet_egress = 0;
    if (status[1] !== 1)
      fail("march not done after 200 polls");
    if (status[0] !== 0)
      fail($sformatf("BIST_CTRL %h: busy with done", status));
    if (status[2] !== (fail_slice != 0 || fail_fifo != 0))
      fail($sformatf("BIST_CTRL %h: fail bit wrong", status));
    expect_register(16'h002, fail_slice, "BIST_FAIL_SLICE");
    expect_register(16'h003, fail_fifo, "BIST_FAIL_FIFO");
    csr_read(16'h004, count);
    $display("FIGURE bist_cycles %0d", count);
    if (count < 2560 || count > 4000)
      fail($sformatf("BIST_CYCLES %0d outside 2560 to 4000", count));
    if ((finish - start) < count * core_period)
      fail($sformatf("BIST_CYCLES %0d longer than the march was seen", count));
    if ((finish - start) > count * core_period + 2.0 * 16 * 4.0 + 200.0)
      fail($sformatf("march took %0.1f ns for %0d cycles: restarted by the second write?", finish - start, count));
    if (first_ready_time >= 0 && first_ready_time < start + count * core_period)
      fail($sformatf("cpl ready high at %0.1f ns, before the march of %0d cycles could end", first_ready_time, count));
    if (first_valid_time >= 0 && first_valid_time < start + count * core_period)
      fail($sformatf("eg valid high at %0.1f ns, before the march of %0d cycles could end", first_valid_time, count));

    // done and fail bits stay; windows empty, enables and expected kept
    expect_register(16'h001, {29'd0, status[2], 2'b10}, "BIST_CTRL after the march");
    for (int index = 0; index < 4; index++)
      expect_domain(40 + index);
    expect_domain(44 * 4 + 1);
    if (stuck)
      return;
    wait_idle();
    for (int index = 0; index < 6; index++)
      void'(send(index, index * 4 + (index % 4), 1));
    for (int index = 0; index < 4; index++)
      void'(send(7, 40 + index, 0));
    wait_idle();
    set_domain_ctrl(44 * 4 + 1, 1, 0);
    expect_domain(44 * 4 + 1);
    expect_counters();
  endtask

  task automatic run_flow();
    int first;
    bit [31:0] word;
    int xoff_domains [4];
    int base [4];
    int start_cycle;

    // ready toggling every cycle, then random
    set_active(0, 23);
    generator_sync();
    generate_random = 1;
    egress_mode[0] = TOGGLE;
    egress_mode[1] = TOGGLE;
    cycles(800);
    egress_mode[0] = RANDOM;
    egress_mode[1] = RANDOM;
    egress_percent = 35;
    cycles(800);
    generator_stop();
    wait_idle();

    // long XOFF on each port in turn with in-order streams on four domains, while the other keeps its traffic
    for (int held = 0; held < 2; held++) begin
      for (int port = 0; port < 4; port++)
        xoff_domains[port] = (port / 2) * 4 + port % 2 + 2 * held;
      egress_mode[held] = FORCED;
      egress_mode[1 - held] = ALWAYS;
      egress_forced = 2'b00;
      set_active(0, 23, held ? 4'b0011 : 4'b1100);
      generator_sync();
      generator_ports = 8'hF0;
      generate_random = 1;
      first = egress_seen[1 - held];
      start_cycle = cycle;
      for (int port = 0; port < 4; port++)
        base[port] = model.expected[xoff_domains[port]];
      // paced at one completion per two cycles, so the slices release as fast as they accept
      for (int round = 0; round < 125; round++)
        for (int port = 0; port < 4; port++) begin
          void'(send(port, xoff_domains[port], 6'(base[port] + round)));
          cycles(2);
        end
      wait_ports(4'hF);
      cycles(100);
      if ((egress_seen[1 - held] - first) * 2 < cycle - start_cycle)
        fail($sformatf("port %0d moved %0d descriptors in %0d cycles while port %0d was held", 1 - held,
                       egress_seen[1 - held] - first, cycle - start_cycle, held));

      // 500 descriptors fit in the FIFO and windows, so nothing may wait yet
      expect_register(slice_address(2 * held, 'h100), 0, $sformatf("STICKY of slice %0d with 500 descriptors held", 2 * held));
      expect_register(slice_address(2 * held + 1, 'h100), 0, $sformatf("STICKY of slice %0d with 500 descriptors held", 2 * held + 1));
      if (eg_valid[held] !== 1)
        fail($sformatf("eg%0d valid low with descriptors held", held));

      // beyond the FIFO the windows fill and the slice inputs wait
      for (int round = 125; round < 165; round++)
        for (int port = 0; port < 4; port++)
          void'(send(port, xoff_domains[port], 6'(base[port] + round)));
      cycles(300);
      if (cluster_idle() || port_queue[0].size() == 0)
        fail("back-pressure of a full FIFO did not reach the cluster ports");
      csr_read(slice_address(2 * held, 'h101), word);
      if (word[31] !== 1)
        fail($sformatf("WAIT_STATUS of slice %0d %h with a full FIFO", 2 * held, word));
      model.sticky[2 * held][3] = 1;
      model.sticky[2 * held + 1][3] = 1;
      generator_stop();
      generator_ports = 8'hFF;

      first = egress_seen[held];
      egress_forced[held] = 1;
      start_cycle = cycle;
      while (egress_seen[held] - first < 500 && cycle - start_cycle < 2000)
        @(posedge core_clk);
      $display("NOTE 500 descriptors left port %0d in %0d cycles after XON", held, cycle - start_cycle);
      if (cycle - start_cycle > 560)
        fail($sformatf("500 descriptors took %0d cycles after XON, expected 560 or fewer", cycle - start_cycle));
      wait_idle();
      expect_counters();
      csr_write_to(slice_address(2 * held, 'h100), 32'hF);
      csr_write_to(slice_address(2 * held + 1, 'h100), 32'hF);
      model.sticky[2 * held][3] = 0;
      model.sticky[2 * held + 1][3] = 0;
    end
    egress_mode[0] = FORCED;
    egress_mode[1] = FORCED;

    // short XOFF bursts on both ports
    set_active(0, 31);
    generator_sync();
    generate_random = 1;
    for (int burst = 0; burst < 12; burst++) begin
      egress_forced = 2'($urandom);
      cycles($urandom_range(20, 120));
    end
    generator_stop();
    egress_forced = 2'b11;
    wait_idle();
    expect_counters();
  endtask

  task automatic run_conflict();
    bit [31:0] conflicts;

    // in step over domains whose locals share a bank at every sequence
    set_active(0, 88, 4'b0001, 8);
    generator_sync();
    generate_aligned = 1;
    cycles(600);
    generator_stop();
    wait_idle();
    csr_read(slice_address(0, 'h109), conflicts);
    if (conflicts == 0)
      fail("CONFLICT_COUNT of slice 0 is 0 after colliding traffic");

    // back-to-back in order on one domain
    set_active(9, 9, 4'b0010);
    generator_sync();
    generate_aligned = 1;
    cycles(400);
    generator_stop();
    wait_idle();

    // back-to-back in order on eight domains, one per port
    active.delete();
    for (int port = 0; port < 8; port++)
      active.push_back(port * 8 + 2 + (port % 4));
    generator_sync();
    generate_aligned = 1;
    cycles(600);
    generator_stop();
    wait_idle();

    // mixed in-order and out-of-order on the same banks
    set_active(0, 88, 4'b1111, 8);
    generator_sync();
    generate_random = 1;
    cycles(600);
    generator_stop();
    wait_idle();
    sweep_traffic();
    expect_counters();
    csr_write_to(slice_address(0, 'h109), 0);
    expect_register(slice_address(0, 'h109), 0, "CONFLICT_COUNT after a clear");
  endtask

  task automatic run_errors();
    bit [31:0] word;
    bit [31:0] first;
    int        implemented;
    int        domain;

    implemented = model.domains;
    for (int slice = 1; slice < 4; slice++)
      for (int index = 0; index < 4; index++)
        expect_register(slice_address(slice, 'h080 + index),
                        (implemented >= 32 * (index + 1)) ? 32'hFFFF_FFFF : ((32'd1 << (implemented - 32 * index)) - 1),
                        "DOMAIN_ENABLE after reset");

    // map
    expect_register(16'h000, ID_VALUE, "ID");
    csr_write_to(16'h000, 0);
    expect_register(16'h000, ID_VALUE, "ID after a write");
    expect_register(16'h0FF, 0, "unmapped top address");
    csr_write_to(16'h0FF, 32'h1234);
    expect_register(16'h0FF, 0, "unmapped top address after a write");
    expect_register(16'h005, 0, "unmapped top address 0x005");
    expect_register(slice_address(1, 'h10A), 0, "unmapped slice address");
    expect_register(slice_address(2, 'h084), 0, "unmapped DOMAIN_ENABLE word");
    expect_register(16'h5000, 0, "address of no slice");
    expect_register(16'hF103, 0, "address of no slice");
    expect_register(16'h0003, 0, "BIST_FAIL_FIFO before a march");
    expect_register(16'h0004, 0, "BIST_CYCLES before a march");

    // parity
    for (int port = 0; port < 8; port++)
      send_bad_parity(port, port * 4 + 1, 0);
    send_bad_parity(3, 2, 0);
    send_bad_parity(3, 6, 0);
    wait_sent();
    cycles(20);
    expect_register(16'h013, 3, "PARITY_COUNT[3]");
    expect_register(16'h018, 32'hFF, "PARITY_STICKY");

    // duplicate
    domain = 5 * 4 + 1;
    void'(send(1, domain, 1));
    wait_sent();
    cycles(10);
    void'(send(2, domain, 1));
    wait_sent();
    cycles(10);
    expect_domain(domain);
    void'(send(1, domain, 0));
    wait_idle();
    expect_domain(domain);

    // stale at both ends of the range, then the last slot of the window
    void'(send(4, domain, 1));
    void'(send(4, domain, 58));
    void'(send(4, domain, 9));
    wait_idle();
    expect_domain(domain);

    // a completion that waits briefly and then enters
    domain = 6 * 4 + 2;
    for (int number = 0; number < 8; number++)
      void'(send(2, domain, 6'(number)));
    void'(send(2, domain, 15));
    wait_idle();
    model.sticky[2][3] = 1;
    model.wait_sequence[2] = 15;
    model.wait_local[2] = 6;
    csr_read(slice_address(2, 'h102), word);
    if (word == 0)
      fail("WAIT_CYCLES of slice 2 is 0 after a wait");
    expect_register(slice_address(2, 'h101), 32'h0000_0F06, "WAIT_STATUS after a short wait");
    for (int number = 8; number < 15; number++)
      void'(send(3, domain, 6'(number)));
    wait_idle();
    expect_domain(domain);

    // a completion beyond the window blocks its slice until its domain is disabled
    domain = 3 * 4 + 1;
    void'(send(4, domain, 20));
    wait_sent();
    cycles(10);
    void'(send(5, 9 * 4 + 1, 0));
    void'(send(6, 9 * 4 + 3, 0));
    wait_sent();
    cycles(60);
    if (model.due[9 * 4 + 3].size() != 0)
      fail("a completion of another slice did not pass a waiting one");
    expect_register(slice_address(1, 'h101), 32'h8000_1403, "WAIT_STATUS while waiting");
    csr_read(slice_address(1, 'h102), first);
    expect_register(slice_address(1, 'h100), 32'h8 | model.sticky[1], "STICKY while waiting");
    csr_read(slice_address(1, 'h102), word);
    if (word <= first)
      fail($sformatf("WAIT_CYCLES did not grow: %0d then %0d", first, word));
    set_domain_ctrl(domain, 0, 0);
    wait_idle();
    expect_register(slice_address(1, 'h101), 32'h0000_1403, "WAIT_STATUS after the disable");
    csr_read(slice_address(1, 'h102), first);
    cycles(20);
    expect_register(slice_address(1, 'h102), first, "WAIT_CYCLES after the wait");
    csr_write_to(slice_address(1, 'h102), 32'h55);
    expect_register(slice_address(1, 'h102), 0, "WAIT_CYCLES after a clear");

    // disabled domain
    void'(send(0, domain, 0));
    void'(send(0, domain, 1));
    wait_idle();
    expect_domain(domain);
    set_domain_ctrl(domain, 1, 0);
    expect_domain(domain);

    // domains not implemented
    if (implemented < 128) begin
      void'(send(0, implemented * 4, 0));
      void'(send(1, 127 * 4 + 2, 0));
      wait_idle();
      expect_register(slice_address(0, implemented), 0, "DOMAIN_CTRL of a domain not implemented");
      csr_write_to(slice_address(0, 127), 32'h0000_0501);
      expect_register(slice_address(0, 127), 0, "DOMAIN_CTRL of a domain not implemented after a write");
    end else begin
      $display("NOTE DOMAINS is 128, completions for domains not implemented are not exercised");
    end

    // read-only registers ignore writes
    csr_write_to(slice_address(1, 'h101), 32'hFFFF_FFFF);
    expect_register(slice_address(1, 'h101), 32'h0000_1403, "WAIT_STATUS after a write");
    csr_write_to(16'h004, 32'hFFFF_FFFF);
    expect_register(16'h004, 0, "BIST_CYCLES after a write");
    csr_write_to(16'h002, 32'hFFFF_FFFF);
    expect_register(16'h002, 0, "BIST_FAIL_SLICE after a write");

    expect_counters();

    // sticky bits clear only where a 1 is written
    csr_write_to(slice_address(1, 'h100), 32'h0);
    expect_register(slice_address(1, 'h100), {28'd0, model.sticky[1]}, "STICKY after writing 0");
    csr_write_to(slice_address(1, 'h100), 32'h1);
    model.sticky[1][0] = 0;
    expect_register(slice_address(1, 'h100), {28'd0, model.sticky[1]}, "STICKY after clearing bit 0");
    csr_write_to(16'h018, 32'h0F);
    model.parity_sticky = 8'hF0;
    expect_register(16'h018, 32'hF0, "PARITY_STICKY after clearing bits 3:0");
    clear_counters();
    expect_counters();

    // the counters count again after the clear
    void'(send(0, 0, 0));
    send_bad_parity(6, 0, 1);
    wait_idle();
    expect_counters();

    sweep_enables();
    expect_counters();
  endtask

  task automatic run_restart();
    int        held_domain;
    int        flight_domain;
    int        word_domain;
    bit [31:0] word;
    bit [31:0] accepted;
    bit [31:0] discarded;

    // held, waiting and blocked completions, then a disable
    held_domain = 2 * 4 + 0;
    void'(send(0, held_domain, 1));
    void'(send(0, held_domain, 2));
    wait_sent();
    cycles(10);
    void'(send(1, held_domain, 20));
    wait_sent();
    cycles(10);
    void'(send(2, held_domain, 3));
    void'(send(3, 7 * 4, 0));
    wait_sent();
    cycles(10);
    expect_register(slice_address(0, 'h101), 32'h8000_1402, "WAIT_STATUS before the restart");
    set_domain_ctrl(held_domain, 0, 6'h3F);
    wait_idle();
    expect_domain(held_domain);

    // restart through DOMAIN_CTRL at the old expected plus 8, then late completions that are stale
    set_domain_ctrl(held_domain, 1, 8);
    expect_domain(held_domain);
    void'(send(4, held_domain, 0));
    wait_idle();
    void'(send(4, held_domain, 8));
    void'(send(4, held_domain, 9));
    wait_idle();
    void'(send(5, held_domain, 7));
    wait_idle();
    expect_domain(held_domain);

    // completions in flight while the disable crosses: accepted and lost, or discarded
    flight_domain = 3 * 4 + 2;
    void'(send(0, flight_domain, 0));
    void'(send(0, flight_domain, 2));
    void'(send(0, flight_domain, 3));
    wait_idle();
    csr_read(slice_address(2, 'h103), accepted);
    csr_read(slice_address(2, 'h107), discarded);
    uncertain_domain[flight_domain] = 1;
    uncertain_sent = 0;
    fork
      set_domain_ctrl(flight_domain, 0, 0);
      begin
        for (int number = 4; number < 8; number++)
          void'(send(6, flight_domain, 6'(number)));
      end
    join
    wait_sent();
    cycles(20);
    uncertain_domain[flight_domain] = 0;
    csr_read(slice_address(2, 'h103), word);
    model.accept_count[2] += word - accepted;
    csr_read(slice_address(2, 'h107), word);
    model.disabled_count[2] += word - discarded;
    csr_read(slice_address(2, 'h103), word);
    if ((word - accepted) + (model.disabled_count[2] - discarded) < uncertain_sent ||
        (word - accepted) + (model.disabled_count[2] - discarded) > uncertain_sent + 2)
      fail($sformatf("%0d completions in flight, %0d accepted and %0d discarded", uncertain_sent,
                     word - accepted, model.disabled_count[2] - discarded));
    expect_domain(flight_domain);

    // restart through DOMAIN_ENABLE by clearing and setting one bit
    word_domain = 5 * 4 + 3;
    void'(send(7, word_domain, 0));
    void'(send(7, word_domain, 2));
    wait_idle();
    csr_read(slice_address(3, 'h080), word);
    csr_write_to(slice_address(3, 'h080), word & ~32'h20);
    model.set_enable(word_domain, 0, 0);
    expect_domain(word_domain);
    csr_write_to(slice_address(3, 'h080), word);
    model.set_enable(word_domain, 1, model.expected[word_domain] + 8);
    expect_domain(word_domain);
    void'(send(7, word_domain, 2));
    void'(send(7, word_domain, 9));
    wait_idle();
    expect_domain(word_domain);

    // flight domain back through DOMAIN_ENABLE
    csr_read(slice_address(2, 'h080), word);
    csr_write_to(slice_address(2, 'h080), word | 32'h8);
    model.set_enable(flight_domain, 1, model.expected[flight_domain] + 8);
    expect_domain(flight_domain);

    // writes that leave enables at 1 change nothing under traffic
    set_active(0, 31);
    generator_sync();
    generate_random = 1;
    cycles(200);
    for (int slice = 0; slice < 4; slice++) begin
      csr_read(slice_address(slice, 'h080), word);
      if (word !== 32'hFFFF_FFFF)
        fail($sformatf("DOMAIN_ENABLE[0] of slice %0d read %h", slice, word));
      csr_write_to(slice_address(slice, 'h080), word);
    end
    csr_write_to(slice_address(1, 4), {18'd0, 6'd33, 7'd0, 1'b1});
    csr_write_to(slice_address(3, 9), {18'd0, 6'd17, 7'd0, 1'b1});
    cycles(200);
    generator_stop();
    wait_idle();
    expect_domain(4 * 4 + 1);
    expect_domain(9 * 4 + 3);
    expect_domain(held_domain);
    sweep_restart();
    expect_counters();
  endtask

  // one access with a reset asserted at a given reg_clk cycle of it
  task automatic reset_in_access(int which, int delay, bit write, real length);
    bit [31:0] previous;
    real fall;

    void'(send(0, 8 * 4, model.expected[8 * 4]));
    void'(send(1, 9 * 4 + 1, model.expected[9 * 4 + 1]));
    void'(send(2, 10 * 4, model.expected[10 * 4]));
    wait_idle();
    previous = model.egress_count[0];
    fork
      csr_access(write, 16'h020, 0, 0);
      begin
        repeat (delay) @(posedge reg_clk);
        #($urandom_range(3900) / 1000.0);
        fall = $realtime;
        if (which == 1) begin
          reg_rst_n = 0;
          #(length);
          reg_rst_n = 1;
        end else begin
          if (which == 2)
            reg_rst_n = 0;
          core_reset(length);
          reg_rst_n = 1;
        end
      end
    join
    cycles(10);
    if (write) begin
      model.egress_count[0] = 0;
    end else if (which == 1) begin
      if (csr_result !== previous)
        fail($sformatf("read across a register reset at cycle %0d returned %0d, expected %0d", delay, csr_result, previous));
    end else if (ack_time < fall + 24.0) begin
      if (csr_result !== previous)
        fail($sformatf("early read at cycle %0d returned %0d, expected %0d from before the reset", delay, csr_result, previous));
    end else if (csr_result !== 0 && csr_result !== previous) begin
      fail($sformatf("read with a core reset at cycle %0d returned %0d, expected 0 or %0d", delay, csr_result, previous));
    end
    expect_register(16'h020, model.egress_count[0], "EGRESS_COUNT[0] after the reset");
  endtask

  task automatic run_resets();
    // core reset alone in mid-traffic and mid-access, at the minimum length
    set_active(0, 23);
    generator_sync();
    generate_random = 1;
    cycles(300);
    fork
      csr_access(0, slice_address(1, 'h103), 0, 0);
      begin
        cycles($urandom_range(5, 20));
        core_reset(40.0);
        void'(send(3, 17, 0));
      end
    join

    // an access in the first cycle after the reset ends; a completion went in with it
    csr_access(0, slice_address(1, 6), 0, 0);
    if (csr_result !== 32'h1)
      fail($sformatf("DOMAIN_CTRL[6] of slice 1 read %h after reset, expected 1", csr_result));
    wait_idle();
    expect_domain(0);
    expect_domain(511);
    expect_register(16'h001, 0, "BIST_CTRL after reset");
    expect_counters();

    // register reset alone in mid-traffic and mid-access; the core keeps its state
    generator_sync();
    generate_random = 1;
    cycles(200);
    fork
      csr_access(0, 16'h000, 0, 0);
      begin
        repeat (3) @(posedge reg_clk);
        reg_rst_n = 0;
        #40.0;
        reg_rst_n = 1;
      end
    join
    if (csr_result !== ID_VALUE)
      fail($sformatf("ID read across a register reset returned %h", csr_result));
    csr_access(0, 16'h000, 0);
    if (csr_result !== ID_VALUE)
      fail($sformatf("ID read after a register reset returned %h", csr_result));
    cycles(100);
    generator_stop();
    wait_idle();
    expect_counters();

    // both together in mid-traffic, longer than the minimum
    generator_sync();
    generate_random = 1;
    cycles(200);
    reg_rst_n = 0;
    core_reset(40.0 + $urandom_range(30));
    reg_rst_n = 1;
    void'(send(6, 6, 0));
    expect_register(slice_address(1, 'h103), 0, "ACCEPT_COUNT in the first access after both resets");
    wait_idle();
    expect_counters();

    // each reset asserted in each reg_clk cycle of an access
    for (int delay = 0; delay < 14; delay++)
      reset_in_access(0, delay, delay % 3 == 2, 40.0);
    for (int delay = 0; delay < 14; delay++)
      reset_in_access(1, delay, delay % 3 == 1, 40.0);
    for (int delay = 0; delay < 14; delay++)
      reset_in_access(2, delay, delay % 3 == 0, 40.0);

    set_active(0, 23);
    generator_sync();
    generate_random = 1;
    cycles(200);
    generator_stop();
    wait_idle();
    expect_counters();
  endtask

  // watchdog
  initial begin
    #200000;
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
    void'($urandom(seed));
    #0.1;
    void'($urandom(seed));
    start_engine();
    case (test)
      "workload":   run_rate(0);
      "aligned":    run_rate(1);
      "latency":    run_latency();
      "bist":       run_bist(0);
      "bist_stuck": run_bist(1);
      "flow":       run_flow();
      "conflict":   run_conflict();
      "errors":     run_errors();
      "restart":    run_restart();
      "resets":     run_resets();
      default:      fail($sformatf("no run named %s", test));
    endcase
    cycles(20);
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
