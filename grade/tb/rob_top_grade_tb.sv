`timescale 1ns/1ps

package rob_grade_pkg;

  import rob_model_pkg::*;

  // one slice's pipeline edge by edge (doc/plan.rst, latency table): a completion transferred at a
  // cluster port at edge t is checked in the cycle that ends at edge t + 3, written at t + 4 and
  // picked at t + 5 at the earliest; a register write acts at one edge. used only for traffic that
  // the bench places in time on an otherwise idle slice with egress ready.
  class slice_timer;
    int slice;
    int domains;

    int        arrival_local [$];
    bit [5:0]  arrival_sequence [$];
    bit [63:0] arrival_word [$];
    int        arrival_edge [$];

    bit        writing;
    int        write_edge;
    bit        write_control;
    bit        write_hit [128];
    bit        write_value [128];
    bit [5:0]  write_load;

    bit        start_enable [128];
    bit [5:0]  start_expected [128];
    bit [7:0]  start_held [128];
    bit [63:0] start_slot [128][8];
    int        start_pointer;

    bit        enable [128];
    bit [5:0]  expected [128];
    bit [7:0]  held [128];
    bit [63:0] slot [128][8];
    int        pointer;

    int        accepted;
    int        duplicates;
    int        stales;
    int        disabled;
    int        unimplemented;
    int        waits;
    int        conflicts;
    bit [3:0]  sticky_set;
    bit        waited;
    bit [5:0]  wait_sequence;
    bit [6:0]  wait_local;
    bit [63:0] released [128][$];
    outcome_t  outcome [$];
    int        first_check [$];
    int        pick_local [$];
    bit [5:0]  pick_sequence [$];
    int        pick_at [$];
    string     problem;

    function new(int index, int implemented);
      slice = index;
      domains = implemented;
      start_pointer = 127;
      writing = 0;
    endfunction

    function void load(rob_model model);
      int domain;

      for (int index = 0; index < 128; index++) begin
        domain = 4 * index + slice;
        start_enable[index] = model.enable[domain];
        start_expected[index] = model.expected[domain];
        start_held[index] = model.held[domain];
        for (int number = 0; number < 8; number++)
          start_slot[index][number] = model.slot[domain][number];
        write_hit[index] = 0;
        write_value[index] = 0;
      end
      arrival_local.delete();
      arrival_sequence.delete();
      arrival_word.delete();
      arrival_edge.delete();
      writing = 0;
    endfunction

    function void add(int local_index, bit [5:0] number, bit [63:0] word, int moment);
      arrival_local.push_back(local_index);
      arrival_sequence.push_back(number);
      arrival_word.push_back(word);
      arrival_edge.push_back(moment);
    endfunction

    function int first_edge();
      int moment;

      moment = writing ? write_edge : 1 << 30;
      foreach (arrival_edge[index])
        if (arrival_edge[index] < moment)
          moment = arrival_edge[index];
      return moment;
    endfunction

    function int last_edge();
      int moment;

      moment = writing ? write_edge : 0;
      foreach (arrival_edge[index])
        if (arrival_edge[index] > moment)
          moment = arrival_edge[index];
      return moment + 60;
    endfunction

    function void run();
      bit        pending_valid;
      int        pending_local;
      bit [2:0]  pending_slot;
      bit [2:0]  pending_bank;
      bit [63:0] pending_word;
      bit        grant_valid;
      bit [2:0]  grant_bank;
      bit [2:0]  next_bank;
      int        head;
      int        winner;
      int        candidate;
      int        local_index;
      bit [5:0]  number;
      bit [5:0]  offset;
      bit        write_now;
      bit        pending_enable;
      bit        conflict;
      bit        cancel;
      bit        commit;
      bit        free;
      bit        consumed;
      bit        accept_now;
      int        next_local;
      bit [2:0]  next_slot;
      bit [63:0] next_word;

      for (int index = 0; index < 128; index++) begin
        enable[index] = start_enable[index];
        expected[index] = start_expected[index];
        held[index] = start_held[index];
        for (int number_index = 0; number_index < 8; number_index++)
          slot[index][number_index] = start_slot[index][number_index];
        released[index].delete();
      end
      pointer = start_pointer;
      accepted = 0;
      duplicates = 0;
      stales = 0;
      disabled = 0;
      unimplemented = 0;
      waits = 0;
      conflicts = 0;
      sticky_set = 0;
      waited = 0;
      wait_sequence = 0;
      wait_local = 0;
      outcome.delete();
      first_check.delete();
      pick_local.delete();
      pick_sequence.delete();
      pick_at.delete();
      problem = "";
      foreach (arrival_edge[index]) begin
        outcome.push_back(WAITING);
        first_check.push_back(-1);
        if (index > 0 && arrival_edge[index] <= arrival_edge[index - 1])
          problem = "two arrivals for the slice on one edge, or out of order";
      end

      pending_valid = 0;
      pending_local = 0;
      pending_slot = 0;
      pending_bank = 0;
      pending_word = 0;
      grant_valid = 0;
      grant_bank = 0;
      head = 0;
      for (int moment = first_edge(); moment <= last_edge(); moment++) begin
        write_now = writing && (write_edge == moment);
        accept_now = 0;
        next_local = 0;
        next_slot = 0;
        next_word = 0;

        // pending write: cancelled by the enable that the write leaves, delayed by a read of its bank
        pending_enable = (write_now && write_hit[pending_local]) ? write_value[pending_local] : enable[pending_local];
        conflict = pending_valid && grant_valid && (grant_bank == pending_bank);
        cancel = pending_valid && !pending_enable;
        commit = pending_valid && !cancel && !conflict;
        if (conflict && !cancel)
          conflicts++;
        if (cancel)
          disabled++;
        free = !pending_valid || commit || cancel;

        // window check of the completion at the slice input, on the state before this edge
        if (head < arrival_edge.size() && arrival_edge[head] + 3 <= moment) begin
          local_index = arrival_local[head];
          number = arrival_sequence[head];
          consumed = 1;
          if (first_check[head] < 0) begin
            first_check[head] = moment;
            if (moment != arrival_edge[head] + 3)
              problem = $sformatf("arrival %0d reached its check at edge %0d, behind a blocked one", head, moment);
          end
          if (local_index >= domains) begin
            unimplemented++;
            sticky_set[2] = 1;
            outcome[head] = UNIMPLEMENTED;
          end else if (!enable[local_index]) begin
            disabled++;
            outcome[head] = DISABLED;
          end else begin
            offset = number - expected[local_index];
            if (offset >= 56) begin
              stales++;
              sticky_set[1] = 1;
              outcome[head] = STALE;
            end else if (offset >= 8) begin
              waits++;
              sticky_set[3] = 1;
              waited = 1;
              wait_sequence = number;
              wait_local = 7'(local_index);
              consumed = 0;
            end else if (held[local_index][number[2:0]] ||
                         (pending_valid && pending_local == local_index && pending_slot == number[2:0])) begin
              duplicates++;
              sticky_set[0] = 1;
              outcome[head] = DUPLICATE;
            end else if (free) begin
              accepted++;
              outcome[head] = ACCEPTED;
              accept_now = 1;
              next_local = local_index;
              next_slot = number[2:0];
              next_word = arrival_word[head];
            end else begin
              consumed = 0;
            end
          end
          if (consumed)
            head++;
        end

        // round robin pick over ready domains, none in a conflict cycle
        winner = -1;
        if (!conflict)
          for (int step = 1; step <= 128; step++) begin
            candidate = (pointer + step) % 128;
            if (candidate < domains && enable[candidate] && held[candidate][expected[candidate][2:0]]) begin
              winner = candidate;
              break;
            end
          end

        // the edge
        next_bank = 0;
        if (winner >= 0) begin
          released[winner].push_back(slot[winner][expected[winner][2:0]]);
          held[winner][expected[winner][2:0]] = 0;
          pick_local.push_back(winner);
          pick_sequence.push_back(expected[winner]);
          pick_at.push_back(moment);
          next_bank = expected[winner][2:0] + 3'(winner);
          expected[winner] = expected[winner] + 6'd1;
          pointer = winner;
        end
        if (commit) begin
          held[pending_local][pending_slot] = 1;
          slot[pending_local][pending_slot] = pending_word;
        end
        if (write_now)
          for (int index = 0; index < domains; index++)
            if (write_hit[index]) begin
              if (!write_value[index] && enable[index]) begin
                enable[index] = 0;
                held[index] = 0;
              end else if (write_value[index] && !enable[index]) begin
                enable[index] = 1;
                expected[index] = write_control ? write_load : expected[index] + 6'd8;
              end
            end
        if (accept_now) begin
          pending_valid = 1;
          pending_local = next_local;
          pending_slot = next_slot;
          pending_bank = next_slot + 3'(next_local);
          pending_word = next_word;
        end else if (commit || cancel) begin
          pending_valid = 0;
        end
        grant_valid = (winner >= 0);
        grant_bank = next_bank;
      end
      if (head < arrival_edge.size() && problem == "")
        problem = $sformatf("%0d arrivals still at the slice input at the end", arrival_edge.size() - head);
      if (pending_valid && problem == "")
        problem = "a write still pending at the end";
    endfunction

    // DOMAIN_CTRL as read after the run
    function bit [31:0] control_value(int local_index);
      return {8'd0, held[local_index], 2'd0, expected[local_index], 7'd0, enable[local_index]};
    endfunction

    // the first pick of a sequence of a domain, -1 if none
    function int picked_at(int local_index, bit [5:0] number);
      foreach (pick_at[index])
        if (pick_local[index] == local_index && pick_sequence[index] == number)
          return pick_at[index];
      return -1;
    endfunction

    function void keep();
      start_pointer = pointer;
    endfunction

  endclass

endpackage

module rob_top_grade_tb;

  import rob_model_pkg::*;
  import rob_grade_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h524F_4202;

  localparam int ALWAYS = 0;
  localparam int TOGGLE = 1;
  localparam int RANDOM = 2;
  localparam int FORCED = 3;
  localparam int STRETCH = 4;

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
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "window_edge";
    reg_phase = 0.41 + 0.23 * (seed % 11);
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

  int errors = 0;
  int cycle = 0;

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  rob_model   model = new(128);
  slice_timer timer [4];

  // cluster side
  typedef struct packed {
    int        at;
    bit [79:0] word;
  } offer_t;

  bit          judge = 0;
  offer_t      port_queue [8][$];
  bit [7:0]    offer_taken = 0;
  bit          hold_cluster = 0;

  // egress side
  int          egress_mode [2] = '{ALWAYS, ALWAYS};
  int          egress_percent = 50;
  bit [1:0]    egress_forced = 2'b11;
  int          stretch_left [2] = '{0, 0};
  int          stretch_low [2] = '{50, 400};
  int          stretch_high [2] = '{5, 100};
  int          egress_seen [2] = '{0, 0};
  int          egress_by_domain [512];

  // timed traffic: transfers are recorded and judged by the slice timers after each trial
  bit          timed = 0;
  int          record_domain [$];
  bit [5:0]    record_sequence [$];
  bit [63:0]   record_word [$];
  int          record_edge [$];
  int          record_egress_port [$];
  bit [63:0]   record_egress_word [$];

  // expectations the model does not keep
  int unsigned wait_total [4] = '{0, 0, 0, 0};
  int          write_delay = 5;

  // generator of in-window traffic and of one in-order stream
  bit          generate_pool = 0;
  int          active [$];
  int unsigned dispatched [512];
  int          pool_domain [$];
  bit [5:0]    pool_sequence [$];
  bit [7:0]    generator_ports = 8'hFF;
  int          stream_domain = -1;
  int          stream_port = 0;
  bit [5:0]    stream_next = 0;

  real last_rise = 0.0;
  real rise_period = 1.0;

  always @(posedge core_clk) begin
    cycle++;
    rise_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  function void take(int port, bit [79:0] word, int moment);
    int domain;
    outcome_t outcome;

    domain = int'(word[78:70]);
    if (^word !== 1'b0) begin
      model.parity_error(port);
      return;
    end
    if (timed) begin
      record_domain.push_back(domain);
      record_sequence.push_back(word[69:64]);
      record_word.push_back(word[63:0]);
      record_edge.push_back(moment);
      return;
    end
    outcome = model.complete(domain, word[69:64], word[63:0]);
    if (outcome != ACCEPTED)
      fail($sformatf("completion %0d of domain %0d taken as %s in untimed traffic, which keeps to the windows",
                     word[69:64], domain, outcome.name()));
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
      if (generator_ports[port] && port_queue[port].size() == 0 && pool_domain.size() > 0) begin
        index = $urandom_range(pool_domain.size() - 1);
        last = pool_domain.size() - 1;
        void'(place(port, pool_domain[index], pool_sequence[index], 0));
        pool_domain[index] = pool_domain[last];
        pool_sequence[index] = pool_sequence[last];
        void'(pool_domain.pop_back());
        void'(pool_sequence.pop_back());
      end
    if (stream_domain >= 0)
      while (port_queue[stream_port].size() < 3) begin
        void'(place(stream_port, stream_domain, stream_next, 0));
        stream_next++;
      end
  endfunction

  // a completion offered at port from edge at on; the descriptor names its domain and sequence
  function bit [63:0] place(int port, int domain, bit [5:0] number, int at);
    bit [63:0] word;

    word = make_descriptor(domain, number);
    place_word(port, domain, number, word, at);
    return word;
  endfunction

  function void place_word(int port, int domain, bit [5:0] number, bit [63:0] word, int at);
    offer_t offer;

    offer.at = at;
    offer.word = make_completion(domain, number, word);
    port_queue[port].push_back(offer);
  endfunction

  function void egress_step(int port);
    case (egress_mode[port])
      ALWAYS: eg_ready[port] = 1;
      TOGGLE: eg_ready[port] = !eg_ready[port];
      RANDOM: eg_ready[port] = ($urandom_range(99) < egress_percent);
      STRETCH: begin
        if (stretch_left[port] <= 0) begin
          eg_ready[port] = !eg_ready[port];
          stretch_left[port] = eg_ready[port] ? $urandom_range(stretch_high[1], stretch_high[0])
                                              : $urandom_range(stretch_low[1], stretch_low[0]);
        end
        stretch_left[port]--;
      end
      default: eg_ready[port] = egress_forced[port];
    endcase
  endfunction

  // ports are driven and sampled just after the falling edge: the values seen are those that the
  // next rising edge (cycle + 1) takes
  always @(negedge core_clk) begin
    #0.01;
    generate_traffic();
    for (int port = 0; port < 8; port++) begin
      if (hold_cluster)
        cpl_valid[port] = 0;
      else if (cpl_valid[port] && !offer_taken[port])
        cpl_valid[port] = 1;
      else if (port_queue[port].size() > 0 && port_queue[port][0].at <= cycle + 1) begin
        cpl_valid[port] = 1;
        cpl_data[port] = port_queue[port][0].word;
      end else
        cpl_valid[port] = 0;
      offer_taken[port] = 0;
    end
    egress_step(0);
    egress_step(1);

    if (judge) begin
      if (^cpl_ready === 1'bx || ^eg_valid === 1'bx)
        fail("unknown ready or valid");
      for (int port = 0; port < 2; port++)
        if (eg_valid[port] === 1 && eg_ready[port]) begin
          egress_seen[port]++;
          egress_by_domain[descriptor_domain(eg_data[port])]++;
          if (timed) begin
            record_egress_port.push_back(port);
            record_egress_word.push_back(eg_data[port]);
          end else if (!model.egress(port, eg_data[port])) begin
            fail(model.last_error);
          end
        end
      for (int port = 0; port < 8; port++)
        if (cpl_valid[port] && cpl_ready[port] === 1) begin
          take(port, cpl_data[port], cycle + 1);
          void'(port_queue[port].pop_front());
          offer_taken[port] = 1;
        end
    end
  end

  // register port
  bit  ack_last = 0;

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
  int        csr_cycles;

  // csr_req rises at the next falling edge of reg_clk; raised is the core cycle then
  task automatic csr_raise(bit write, bit [15:0] address, bit [31:0] data, output int raised);
    @(negedge reg_clk);
    #0.01;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    raised = cycle;
    csr_cycles = 2;
  endtask

  task automatic csr_finish();
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1)
        break;
      csr_cycles++;
      if (csr_cycles > 3000) begin
        fail($sformatf("no csr_ack for address %h", csr_addr));
        break;
      end
    end
    csr_result = csr_rdata;
    @(negedge reg_clk);
    #0.01;
    if (csr_write && csr_result !== 0)
      fail($sformatf("write to %h returned %h", csr_addr, csr_result));
    if (csr_cycles < 8 || csr_cycles > 16)
      fail($sformatf("access to %h took %0d reg_clk cycles", csr_addr, csr_cycles));
    csr_req = 0;
    csr_write = 0;
  endtask

  task automatic csr_access(bit write, bit [15:0] address, bit [31:0] data);
    int raised;

    csr_raise(write, address, data, raised);
    csr_finish();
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
    expect_register(slice_address(domain & 3, domain >> 2), domain_ctrl_value(domain),
                    $sformatf("DOMAIN_CTRL of domain %0d%s", domain, name));
  endtask

  function bit [31:0] enable_word(int slice, int index);
    bit [31:0] word;

    for (int position = 0; position < 32; position++)
      word[position] = model.enable[(32 * index + position) * 4 + slice];
    return word;
  endfunction

  function bit [31:0] wait_status_value(int slice);
    return {1'b0, 17'd0, model.wait_sequence[slice], 1'b0, model.wait_local[slice]};
  endfunction

  // STICKY with every bit known, for timed traffic where each conflict is known too
  task automatic expect_slice_state(int slice, string name);
    expect_register(slice_address(slice, 'h100), model.sticky_value(slice), $sformatf("STICKY of slice %0d %s", slice, name));
    expect_register(slice_address(slice, 'h102), wait_total[slice], $sformatf("WAIT_CYCLES of slice %0d %s", slice, name));
    expect_register(slice_address(slice, 'h109), model.conflict_count[slice], $sformatf("CONFLICT_COUNT of slice %0d %s", slice, name));
  endtask

  task automatic clear_sticky(int slice);
    if (model.sticky[slice] != 0) begin
      csr_access(1, slice_address(slice, 'h100), 32'h1F);
      model.sticky_write(slice, 32'h1F);
    end
  endtask

  // every counter and sticky bit; exact when timed, else bit 4 bracketed by CONFLICT_COUNT
  task automatic expect_counters(bit exact);
    bit [31:0] count;
    bit [31:0] word;
    bit        early;

    for (int slice = 0; slice < 4; slice++) begin
      if (exact) begin
        expect_slice_state(slice, "at the end");
      end else begin
        csr_read(slice_address(slice, 'h109), count);
        model.conflicts_seen(slice, count);
        early = model.sticky[slice][4];
        csr_read(slice_address(slice, 'h100), word);
        csr_read(slice_address(slice, 'h109), count);
        model.conflicts_seen(slice, count);
        if (word !== {27'd0, early, model.sticky[slice][3:0]} && word !== model.sticky_value(slice))
          fail($sformatf("STICKY of slice %0d read %h, expected %h", slice, word, model.sticky_value(slice)));
        expect_register(slice_address(slice, 'h102), wait_total[slice], $sformatf("WAIT_CYCLES of slice %0d", slice));
      end
      expect_register(slice_address(slice, 'h101), wait_status_value(slice), $sformatf("WAIT_STATUS of slice %0d", slice));
      expect_register(slice_address(slice, 'h103), model.accept_count[slice], $sformatf("ACCEPT_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h104), model.release_count[slice], $sformatf("RELEASE_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h105), model.duplicate_count[slice], $sformatf("DUPLICATE_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h106), model.stale_count[slice], $sformatf("STALE_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h107), model.disabled_count[slice], $sformatf("DISABLED_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h108), model.unimpl_count[slice], $sformatf("UNIMPL_COUNT of slice %0d", slice));
    end
    expect_register(16'h018, {24'd0, model.parity_sticky}, "PARITY_STICKY");
    expect_register(16'h020, model.egress_count[0], "EGRESS_COUNT[0]");
    expect_register(16'h021, model.egress_count[1], "EGRESS_COUNT[1]");
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function bit cluster_idle();
    for (int port = 0; port < 8; port++)
      if (port_queue[port].size() > 0 || cpl_valid[port])
        return 0;
    return pool_domain.size() == 0 && stream_domain < 0;
  endfunction

  task automatic settle(int quiet);
    int waited;

    waited = 0;
    while (!cluster_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail("cluster ports still busy after 4000 cycles");
        for (int port = 0; port < 8; port++)
          port_queue[port].delete();
      end
    end
    cycles(quiet);
  endtask

  task automatic wait_idle(int limit = 6000);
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
            model.due[domain].delete();
          end
        for (int port = 0; port < 8; port++)
          port_queue[port].delete();
        pool_domain.delete();
        pool_sequence.delete();
        stream_domain = -1;
        return;
      end
    end
    cycles(24);
  endtask

  // generator control
  function void set_active(int first_local, int last_local, int slices);
    active.delete();
    for (int local_index = first_local; local_index <= last_local; local_index++)
      for (int slice = 0; slice < 4; slice++)
        if (slices[slice])
          active.push_back(local_index * 4 + slice);
  endfunction

  function void generator_sync();
    for (int domain = 0; domain < 512; domain++) begin
      dispatched[domain] = model.expected[domain];
      model.retired[domain] = model.expected[domain];
    end
  endfunction

  // timed trials: the model's state goes to the timers, transfers are recorded, and the timers'
  // outcome goes back to the model, whose scoreboard then judges every recorded egress descriptor
  function void trial_begin();
    record_domain.delete();
    record_sequence.delete();
    record_word.delete();
    record_edge.delete();
    for (int slice = 0; slice < 4; slice++)
      timer[slice].load(model);
  endfunction

  function void trial_arrivals(int slice);
    foreach (record_domain[index])
      if ((record_domain[index] & 3) == slice)
        timer[slice].add(record_domain[index] >> 2, record_sequence[index], record_word[index], record_edge[index]);
  endfunction

  function void trial_apply(int slice);
    int domain;
    slice_timer timing;

    timing = timer[slice];
    for (int index = 0; index < 128; index++) begin
      domain = 4 * index + slice;
      model.enable[domain] = timing.enable[index];
      model.expected[domain] = timing.expected[index];
      model.held[domain] = timing.held[index];
      for (int number = 0; number < 8; number++)
        model.slot[domain][number] = timing.slot[index][number];
      for (int position = 0; position < timing.released[index].size(); position++)
        model.due[domain].push_back(timing.released[index][position]);
      model.release_count[slice] += timing.released[index].size();
    end
    model.accept_count[slice] += timing.accepted;
    model.duplicate_count[slice] += timing.duplicates;
    model.stale_count[slice] += timing.stales;
    model.disabled_count[slice] += timing.disabled;
    model.unimpl_count[slice] += timing.unimplemented;
    model.sticky[slice][3:0] = model.sticky[slice][3:0] | timing.sticky_set;
    repeat (timing.conflicts)
      model.conflict(slice);
    wait_total[slice] += timing.waits;
    if (timing.waited) begin
      model.wait_sequence[slice] = timing.wait_sequence;
      model.wait_local[slice] = timing.wait_local;
    end
    timing.keep();
  endfunction

  function void replay_egress(bit drained);
    foreach (record_egress_word[index])
      if (!model.egress(record_egress_port[index], record_egress_word[index]))
        fail(model.last_error);
    record_egress_port.delete();
    record_egress_word.delete();
    if (drained)
      for (int domain = 0; domain < 512; domain++)
        if (model.due[domain].size() > 0) begin
          fail($sformatf("domain %0d: %0d released descriptors never left, first %h", domain, model.due[domain].size(),
                         model.due[domain][0]));
          model.due[domain].delete();
        end
  endfunction

  // a trial whose every event the timers place themselves
  function void trial_end(bit drained = 1);
    for (int slice = 0; slice < 4; slice++) begin
      trial_arrivals(slice);
      if (timer[slice].arrival_edge.size() == 0)
        continue;
      timer[slice].run();
      if (timer[slice].problem != "")
        fail($sformatf("slice %0d: the bench cannot time this trial: %s", slice, timer[slice].problem));
      trial_apply(slice);
    end
    replay_egress(drained);
  endfunction

  // egress descriptors of one slice's domains, per local index, for comparison with a timer run
  bit [63:0] seen_list [128][$];

  function void collect_seen(int slice);
    int domain;

    for (int index = 0; index < 128; index++)
      seen_list[index].delete();
    foreach (record_egress_word[index]) begin
      domain = descriptor_domain(record_egress_word[index]);
      if ((domain & 3) == slice)
        seen_list[domain >> 2].push_back(record_egress_word[index]);
    end
  endfunction

  function bit same_releases(int slice);
    for (int index = 0; index < 128; index++) begin
      if (seen_list[index].size() != timer[slice].released[index].size())
        return 0;
      for (int position = 0; position < seen_list[index].size(); position++)
        if (seen_list[index][position] != timer[slice].released[index][position])
          return 0;
    end
    return 1;
  endfunction

  // a trial with one write of unknown edge (set in the slice's timer): every edge from first to last
  // is tried, and the edges whose outcome matches what the ports and registers showed are kept
  function void trial_deduce(int slice, int local_index, int first, int last, int target, bit [31:0] accept_seen,
                             bit [31:0] disabled_seen, bit [31:0] control_seen, bit use_wait, bit [31:0] wait_seen,
                             output int low, output int high);
    slice_timer timing;
    bit match;

    timing = timer[slice];
    trial_arrivals(slice);
    collect_seen(slice);
    low = -1;
    high = -1;
    timing.writing = 1;
    for (int moment = first; moment <= last; moment++) begin
      timing.write_edge = moment;
      timing.run();
      match = timing.problem == "" && same_releases(slice) &&
              model.accept_count[slice] + timing.accepted == accept_seen &&
              model.disabled_count[slice] + timing.disabled == disabled_seen &&
              timing.control_value(local_index) == control_seen &&
              (!use_wait || wait_total[slice] + timing.waits == wait_seen);
      if (match) begin
        if (low < 0)
          low = moment;
        else if (moment != high + 1)
          fail($sformatf("slice %0d: the write matches at edges %0d to %0d and again at %0d", slice, low, high, moment));
        high = moment;
      end
    end
    timing.write_edge = (low >= 0) ? low : target;
    timing.run();
    if (low < 0) begin
      fail($sformatf("slice %0d local %0d: no edge of the write explains what was seen: ACCEPT_COUNT %0d DISABLED_COUNT %0d DOMAIN_CTRL %h WAIT_CYCLES %0d, %0d descriptors left",
                     slice, local_index, accept_seen - model.accept_count[slice], disabled_seen - model.disabled_count[slice],
                     control_seen, wait_seen - wait_total[slice], seen_list[local_index].size()));
      $display("  at edge %0d the spec gives ACCEPT_COUNT %0d DISABLED_COUNT %0d DOMAIN_CTRL %h WAIT_CYCLES %0d, %0d descriptors",
               target, timing.accepted, timing.disabled, timing.control_value(local_index), timing.waits, timing.released[local_index].size());
    end
    trial_apply(slice);
    timing.writing = 0;
  endfunction

  // called just after a falling edge of reg_clk: the first core edge after reg_clk rises behind a
  // request raised periods falling edges later, which is where the request starts to cross; from
  // the period as simulated (the half period rounds to the time precision)
  function int crossing_edge(int periods);
    return cycle + int'($floor(($realtime + 4.0 * periods + 1.99 - last_rise) / rise_period)) + 1;
  endfunction

  // start-up
  task automatic start_engine();
    bit [31:0] word;
    int implemented;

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
    implemented = 0;
    for (int index = 0; index < 4; index++) begin
      csr_read(slice_address(0, 'h080 + index), word);
      for (int position = 0; position < 32; position++)
        if (word[position] === 1)
          implemented++;
    end
    if (implemented < 96 || implemented > 128)
      fail($sformatf("%0d domains enabled after reset", implemented));
    model.domains = implemented;
    model.reset();
    for (int slice = 0; slice < 4; slice++)
      timer[slice] = new(slice, implemented);
    expect_register(16'h000, ID_VALUE, "ID");
  endtask

  // a local index for the trial'th trial of a slice, spread over banks and groups
  function int local_for(int slice, int trial);
    return (5 + 37 * trial + 19 * slice) % model.domains;
  endfunction

  // (a) sequence e + 8 checked around the pick that moves expected from e to e + 1, with the window
  // full; the pick is delayed one cycle by a bank conflict in the second sweep
  task automatic run_window_edge();
    int        domain;
    int        other;
    int        local_index;
    int        start;
    int        trial;
    int        gap;
    int        pick;
    int        skew;
    int        waits_before;
    bit [5:0]  first;
    bit        covered [4][5];
    int        port_a;
    int        port_b;
    int        port_c;

    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 5; index++)
        covered[slice][index] = 0;
      trial = 0;
      for (int delayed = 0; delayed < 2; delayed++)
        for (int distance = 1; distance <= 4 + delayed; distance++) begin
          local_index = local_for(slice, trial);
          domain = 4 * local_index + slice;
          port_a = (slice + trial) % 8;
          port_b = (slice + trial + 3) % 8;
          port_c = (slice + trial + 5) % 8;
          trial++;
          first = model.expected[domain];

          // the window behind e held
          trial_begin();
          for (int number = 1; number < 8; number++)
            void'(place(port_a, domain, first + 6'(number), 0));
          settle(20);
          trial_end();

          trial_begin();
          start = cycle + 6;
          other = -1;
          if (delayed)
            for (int step = 1; step < model.domains && other < 0; step++) begin
              int candidate;
              candidate = 4 * ((local_index + step) % model.domains) + slice;
              if (((model.expected[candidate] + (candidate >> 2)) % 8) == ((first + local_index) % 8))
                other = candidate;
            end
          if (other >= 0)
            void'(place(port_b, other, model.expected[other], start - 2));
          void'(place(port_a, domain, first, start));
          void'(place(port_c, domain, first + 6'd8, start + distance));
          settle(50);
          waits_before = wait_total[slice];
          trial_end();
          pick = timer[slice].picked_at(local_index, first);
          skew = timer[slice].first_check[timer[slice].first_check.size() - 1] - pick;
          if (pick < 0 || timer[slice].outcome[timer[slice].outcome.size() - 1] != ACCEPTED)
            fail($sformatf("slice %0d: sequence e + 8 of domain %0d was not accepted", slice, domain));
          else if (skew >= -2 && skew <= 2)
            covered[slice][skew + 2] = 1;
          $display("NOTE window_edge slice %0d domain %0d: e + 8 checked %0d cycles from the pick, waits %0d%s",
                   slice, domain, skew, wait_total[slice] - waits_before, delayed ? ", pick delayed by a conflict" : "");
          expect_slice_state(slice, $sformatf("after e + 8 at %0d from the pick", skew));
          expect_register(slice_address(slice, 'h101), wait_status_value(slice), $sformatf("WAIT_STATUS of slice %0d", slice));
          expect_register(slice_address(slice, 'h105), model.duplicate_count[slice], $sformatf("DUPLICATE_COUNT of slice %0d", slice));
          clear_sticky(slice);
        end
      for (int index = 0; index < 5; index++)
        if (!covered[slice][index])
          fail($sformatf("slice %0d: e + 8 was never checked %0d cycles from the pick", slice, index - 2));
      expect_domain(4 * local_for(slice, 0) + slice);
    end
    expect_counters(1);
  endtask

  // (b) a copy of e after e was picked: a duplicate while e is held or pending, stale once its
  // slot is cleared, also when the slot holds e + 8, and a copy after 8 more releases waits
  task automatic run_late_copy();
    int        domain;
    int        local_index;
    int        start;
    int        raised;
    int        low;
    int        high;
    int        skew;
    int        port_a;
    int        port_b;
    bit [5:0]  first;
    bit [63:0] word;
    bit [31:0] accept_seen;
    bit [31:0] disabled_seen;
    bit [31:0] control_seen;
    bit [31:0] wait_seen;
    int        distances [8] = '{1, 2, 3, 4, 5, 6, 13, 20};
    bit        seen_duplicate;
    bit        seen_stale;

    for (int slice = 0; slice < 4; slice++) begin
      local_index = local_for(slice, 3);
      domain = 4 * local_index + slice;
      port_a = (2 * slice) % 8;
      port_b = (2 * slice + 5) % 8;
      seen_duplicate = 0;
      seen_stale = 0;

      // sweep of the copy around the pick of e and past its egress
      foreach (distances[index]) begin
        first = model.expected[domain];
        trial_begin();
        start = cycle + 6;
        word = place(port_a, domain, first, start);
        place_word(port_b, domain, first, word, start + distances[index]);
        settle(40);
        trial_end();
        skew = timer[slice].first_check[1] - timer[slice].picked_at(local_index, first);
        case (timer[slice].outcome[1])
          DUPLICATE: seen_duplicate = seen_duplicate || skew == 0;
          STALE: seen_stale = seen_stale || skew == 1;
          default: fail($sformatf("slice %0d: the copy of %0d counts as %s", slice, first, timer[slice].outcome[1].name()));
        endcase
        expect_register(slice_address(slice, 'h105), model.duplicate_count[slice], $sformatf("DUPLICATE_COUNT of slice %0d, copy %0d cycles from the pick", slice, skew));
        expect_register(slice_address(slice, 'h106), model.stale_count[slice], $sformatf("STALE_COUNT of slice %0d, copy %0d cycles from the pick", slice, skew));
        expect_register(slice_address(slice, 'h100), model.sticky_value(slice), $sformatf("STICKY of slice %0d, copy %0d cycles from the pick", slice, skew));
        clear_sticky(slice);
      end
      if (!seen_duplicate || !seen_stale)
        fail($sformatf("slice %0d: the copy missed the pick's cycle (duplicate %0d, stale after %0d)", slice, seen_duplicate, seen_stale));

      // the copy meets its slot held again, by e + 8
      first = model.expected[domain];
      trial_begin();
      start = cycle + 6;
      word = place(port_a, domain, first, start);
      for (int number = 2; number <= 8; number++)
        void'(place(port_a, domain, first + 6'(number), start + number));
      place_word(port_b, domain, first, word, start + 20);
      settle(40);
      trial_end();
      if (timer[slice].outcome[8] != STALE)
        fail($sformatf("slice %0d: the copy of %0d with e + 8 held counts as %s", slice, first, timer[slice].outcome[8].name()));
      expect_domain(domain, " with e + 8 held");
      trial_begin();
      void'(place(port_a, domain, first + 6'd1, cycle + 4));
      settle(40);
      trial_end();

      // the copy after 1 to 7 more releases is stale up to offset 56
      for (int more = 0; more < 8; more++) begin
        first = model.expected[domain];
        trial_begin();
        start = cycle + 6;
        word = place(port_a, domain, first, start);
        for (int number = 1; number <= more; number++)
          void'(place(port_a, domain, first + 6'(number), start + number));
        place_word(port_b, domain, first, word, start + more + 16);
        settle(40);
        trial_end();
        if (timer[slice].outcome[more + 1] != STALE)
          fail($sformatf("slice %0d: the copy after %0d releases counts as %s", slice, more + 1, timer[slice].outcome[more + 1].name()));
      end
      expect_register(slice_address(slice, 'h106), model.stale_count[slice], $sformatf("STALE_COUNT of slice %0d after the release sweep", slice));
      expect_register(slice_address(slice, 'h105), model.duplicate_count[slice], $sformatf("DUPLICATE_COUNT of slice %0d after the release sweep", slice));
      expect_domain(domain, " after the release sweep");

      // after 9 releases the copy is beyond the window: it waits until its domain is disabled
      first = model.expected[domain];
      trial_begin();
      start = cycle + 6;
      word = place(port_a, domain, first, start);
      for (int number = 1; number <= 8; number++)
        void'(place(port_a, domain, first + 6'(number), start + number));
      place_word(port_b, domain, first, word, start + 24);
      while (cycle < start + 60)
        @(posedge core_clk);
      csr_raise(1, slice_address(slice, local_index), 32'h0, raised);
      csr_finish();
      settle(20);
      csr_read(slice_address(slice, 'h103), accept_seen);
      csr_read(slice_address(slice, 'h107), disabled_seen);
      csr_read(slice_address(slice, 'h102), wait_seen);
      csr_read(slice_address(slice, local_index), control_seen);
      timer[slice].write_control = 1;
      timer[slice].write_hit[local_index] = 1;
      timer[slice].write_value[local_index] = 0;
      trial_deduce(slice, local_index, raised + 1, raised + 40, raised + write_delay + 2, accept_seen, disabled_seen,
                   control_seen, 1, wait_seen, low, high);
      replay_egress(1);
      expect_register(slice_address(slice, 'h101), wait_status_value(slice), $sformatf("WAIT_STATUS of slice %0d after the wait", slice));
      expect_slice_state(slice, "after the copy waited");
      clear_sticky(slice);

      // back on through DOMAIN_ENABLE at expected + 8
      csr_access(1, slice_address(slice, 'h080 + local_index / 32), enable_word(slice, local_index / 32) | (32'd1 << (local_index % 32)));
      model.set_enable(domain, 1, model.expected[domain] + 6'd8);
      expect_domain(domain, " after the enable");
      first = model.expected[domain];
      trial_begin();
      void'(place(port_a, domain, first + 6'd1, cycle + 4));
      void'(place(port_b, domain, first, cycle + 6));
      settle(40);
      trial_end();
    end
    expect_counters(1);
  endtask

  // a stream of completions on one domain with later sequences held, and a disable of the domain
  // placed target edges after the first completion's transfer, through DOMAIN_CTRL (restart) or
  // DOMAIN_ENABLE; returns the edges (from that transfer) at which the write may have acted
  task automatic disable_trial(int slice, int local_index, int stream, int holds, int target, bit through_word,
                               output bit found, output int low, output int high);
    int        domain;
    int        port;
    int        periods;
    int        start;
    int        crossing;
    int        raised;
    int        word_index;
    bit [5:0]  first;
    bit [31:0] data;
    bit [15:0] address;
    bit [31:0] accept_seen;
    bit [31:0] disabled_seen;
    bit [31:0] control_seen;

    domain = 4 * local_index + slice;
    port = (local_index + slice) % 8;
    first = model.expected[domain];
    if (holds > 0) begin
      trial_begin();
      for (int number = 0; number < holds; number++)
        void'(place((port + 1) % 8, domain, first + 6'(stream + number), 0));
      settle(20);
      trial_end();
    end

    word_index = local_index / 32;
    if (through_word) begin
      address = slice_address(slice, 'h080 + word_index);
      data = enable_word(slice, word_index) & ~(32'd1 << (local_index % 32));
    end else begin
      address = slice_address(slice, local_index);
      data = {18'd0, 6'(first + 6'd21), 7'd0, 1'b0};
    end

    trial_begin();
    @(negedge reg_clk);
    #0.01;
    periods = 1;
    forever begin
      crossing = crossing_edge(periods);
      start = crossing + write_delay - target;
      if (start >= cycle + 3)
        break;
      periods++;
    end
    for (int number = 0; number < stream; number++)
      void'(place(port, domain, first + 6'(number), start + number));
    repeat (periods - 1) @(negedge reg_clk);
    csr_raise(1, address, data, raised);
    csr_finish();
    settle(40);
    csr_read(slice_address(slice, 'h103), accept_seen);
    csr_read(slice_address(slice, 'h107), disabled_seen);
    csr_read(slice_address(slice, local_index), control_seen);
    timer[slice].write_control = !through_word;
    for (int index = 0; index < 32; index++) begin
      timer[slice].write_hit[32 * word_index + index] = through_word || index == local_index % 32;
      timer[slice].write_value[32 * word_index + index] = through_word ? data[index] : 1'b0;
    end
    timer[slice].write_load = data[13:8];
    trial_deduce(slice, local_index, raised + 1, raised + 40, crossing + write_delay, accept_seen, disabled_seen,
                 control_seen, 0, 0, low, high);
    found = low >= 0;
    if (found) begin
      if (low == high)
        write_delay = low - crossing;
      low = low - start;
      high = high - start;
      if (high < target)
        write_delay -= target - high;
      else if (low > target)
        write_delay += low - target;
    end
    replay_egress(1);
  endtask

  // a sweep of the write's edge over the classes that the ports and counters can tell apart
  task automatic sweep_disable(int slice, int stream, int holds, bit through_word, int trial_base, string name);
    int low;
    int high;
    int local_index;
    int domain;
    int top;
    int trial;
    bit hit;
    bit found;

    top = stream + holds + 4;
    trial = trial_base;
    for (int target = 2; target <= top; target++) begin
      hit = 0;
      for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
        local_index = local_for(slice, trial);
        domain = 4 * local_index + slice;
        trial++;
        disable_trial(slice, local_index, stream, holds, target, through_word, found, low, high);
        if (!found)
          break;
        if (target == 2)
          hit = high <= 2;
        else if (target == top)
          hit = low >= top;
        else
          hit = low == target && high == target;
        $display("NOTE %s slice %0d domain %0d: write acted %0d to %0d edges after the first transfer (aim %0d), %0d released",
                 name, slice, domain, low, high, target, timer[slice].released[local_index].size());
        restore_domain(slice, local_index, through_word, trial);
      end
      if (!hit)
        fail($sformatf("%s slice %0d: no write acted %0d edges after the first transfer", name, slice, target));
    end
  endtask

  // after a disable: the restart of the spec (DOMAIN_CTRL at old expected + 8), or the enable bit
  // set again (expected + 8); then a straggler of the old window is stale and the new window runs
  task automatic restore_domain(int slice, int local_index, bit through_word, int trial);
    int        domain;
    int        port;
    bit [5:0]  load;
    bit [5:0]  straggler;

    domain = 4 * local_index + slice;
    port = (local_index + slice + 2) % 8;
    load = model.expected[domain] + 6'd8;
    straggler = model.expected[domain] + 6'(trial % 8);
    if (through_word)
      csr_access(1, slice_address(slice, 'h080 + local_index / 32), enable_word(slice, local_index / 32) | (32'd1 << (local_index % 32)));
    else
      csr_access(1, slice_address(slice, local_index), {18'd0, load, 7'd0, 1'b1});
    model.set_enable(domain, 1, load);
    expect_domain(domain, " after it was enabled again");
    trial_begin();
    void'(place(port, domain, straggler, cycle + 4));
    void'(place((port + 1) % 8, domain, load + 6'd1, cycle + 6));
    void'(place((port + 2) % 8, domain, load, cycle + 8));
    settle(40);
    trial_end();
    if (timer[slice].outcome[0] != STALE)
      fail($sformatf("slice %0d: a straggler of the old window counts as %s after the restart", slice, timer[slice].outcome[0].name()));
  endtask

  // (c) restart while a completion of the domain is checked and in flight
  task automatic run_restart();
    int        domain;
    int        local_index;
    int        port;
    int        raised;
    int        low;
    int        high;
    bit [5:0]  first;
    bit [5:0]  load;
    bit [31:0] accept_seen;
    bit [31:0] disabled_seen;
    bit [31:0] control_seen;

    for (int slice = 0; slice < 4; slice++) begin
      // the disable of the restart at and around the check, the pending write and the picks
      sweep_disable(slice, 2, 1, 0, 0, "restart");
      expect_slice_state(slice, "after the restart sweep");
      expect_register(slice_address(slice, 'h103), model.accept_count[slice], $sformatf("ACCEPT_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h107), model.disabled_count[slice], $sformatf("DISABLED_COUNT of slice %0d", slice));

      // a restart while granted descriptors wait in the release path: they still leave, before
      // the new window's, and the held ones are lost
      local_index = local_for(slice, 40);
      domain = 4 * local_index + slice;
      port = (slice + 3) % 8;
      first = model.expected[domain];
      egress_mode[slice / 2] = FORCED;
      egress_forced[slice / 2] = 0;
      trial_begin();
      void'(place(port, domain, first, cycle + 4));
      void'(place(port, domain, first + 6'd1, cycle + 5));
      void'(place(port, domain, first + 6'd3, cycle + 6));
      settle(40);
      trial_end(0);
      if (eg_valid[slice / 2] !== 1)
        fail($sformatf("eg%0d valid low with descriptors held back", slice / 2));
      csr_access(1, slice_address(slice, local_index), {18'd0, 6'h15, 7'd0, 1'b0});
      model.set_enable(domain, 0, 0);
      load = model.expected[domain] + 6'd8;
      csr_access(1, slice_address(slice, local_index), {18'd0, load, 7'd0, 1'b1});
      model.set_enable(domain, 1, load);
      expect_domain(domain, " restarted with descriptors in the release path");
      trial_begin();
      void'(place(port, domain, load + 6'd1, cycle + 4));
      void'(place(port, domain, load, cycle + 5));
      settle(40);
      trial_end(0);
      egress_mode[slice / 2] = ALWAYS;
      cycles(40);
      replay_egress(1);

      // a write that leaves the enable at 1 with another expected changes nothing
      local_index = local_for(slice, 41);
      domain = 4 * local_index + slice;
      first = model.expected[domain];
      trial_begin();
      @(negedge reg_clk);
      #0.01;
      for (int number = 0; number < 4; number++)
        void'(place(port, domain, first + 6'(number), crossing_edge(1) + write_delay - 6 + number));
      csr_raise(1, slice_address(slice, local_index), {18'd0, 6'(first + 6'd33), 7'd0, 1'b1}, raised);
      csr_finish();
      settle(40);
      csr_read(slice_address(slice, 'h103), accept_seen);
      csr_read(slice_address(slice, 'h107), disabled_seen);
      csr_read(slice_address(slice, local_index), control_seen);
      timer[slice].write_control = 1;
      timer[slice].write_hit[local_index] = 1;
      timer[slice].write_value[local_index] = 1;
      timer[slice].write_load = first + 6'd33;
      trial_deduce(slice, local_index, raised + 1, raised + 40, raised + write_delay + 2, accept_seen, disabled_seen,
                   control_seen, 0, 0, low, high);
      replay_egress(1);
      expect_domain(domain, " after a write that left it enabled");
    end
    expect_counters(1);
  endtask

  // (d) a disable through DOMAIN_ENABLE at and around each pick of a stream with held successors
  task automatic run_disable();
    for (int slice = 0; slice < 4; slice++) begin
      sweep_disable(slice, 3, 2, 1, 20, "disable");
      expect_slice_state(slice, "after the disable sweep");
      expect_register(slice_address(slice, 'h103), model.accept_count[slice], $sformatf("ACCEPT_COUNT of slice %0d", slice));
      expect_register(slice_address(slice, 'h107), model.disabled_count[slice], $sformatf("DISABLED_COUNT of slice %0d", slice));
    end
    expect_counters(1);
  endtask

  // rate over window cycles, per 1000 cycles, of the egress descriptors counted by source
  task automatic measure(int warm, int window, int source, output int rate);
    int first;

    cycles(warm);
    first = (source >= 0) ? egress_by_domain[source] : egress_seen[0] + egress_seen[1];
    cycles(window);
    rate = (((source >= 0) ? egress_by_domain[source] : egress_seen[0] + egress_seen[1]) - first) * 1000 / window;
  endtask

  // (e) back-pressure on both egress ports while every slice is busy
  task automatic run_credits();
    int        rate;
    bit [31:0] count;
    int        released;

    set_active(0, model.domains - 1, 4'b1111);
    generator_sync();
    generate_pool = 1;

    egress_mode = '{TOGGLE, TOGGLE};
    cycles(1000);
    egress_mode = '{RANDOM, RANDOM};
    egress_percent = 30;
    cycles(1000);

    // long stop: the FIFOs fill, then the output queues, the merge and the windows behind them
    egress_mode = '{FORCED, FORCED};
    egress_forced = 2'b00;
    cycles(1500);
    for (int port = 0; port < 2; port++) begin
      released = 0;
      for (int slice = 2 * port; slice < 2 * port + 2; slice++) begin
        csr_read(slice_address(slice, 'h104), count);
        released += count;
      end
      csr_read(16'h020 + port, count);
      $display("NOTE credits: %0d descriptors held between the slices and eg%0d", released - int'(count), port);
      if (released - int'(count) < 512)
        fail($sformatf("only %0d descriptors held between the slices and eg%0d after a long stop", released - int'(count), port));
      if (eg_valid[port] !== 1)
        fail($sformatf("eg%0d valid low while descriptors are held", port));
    end

    // random long and short stretches, independent per port, then one port toggling while the
    // other stops
    egress_mode = '{STRETCH, STRETCH};
    cycles(3000);
    egress_mode = '{TOGGLE, FORCED};
    egress_forced = 2'b00;
    cycles(700);
    egress_mode = '{FORCED, TOGGLE};
    cycles(700);

    // the rate recovers
    egress_mode = '{ALWAYS, ALWAYS};
    measure(400, 2000, -1, rate);
    $display("NOTE credits: %0d descriptors per 1000 cycles after the back-pressure", rate);
    if (rate < 1980)
      fail($sformatf("egress rate %0d per 1000 cycles after the back-pressure, below 1980", rate));
    generate_pool = 0;
    wait_idle();
    expect_counters(0);
  endtask

  task automatic run_rates();
    bit [31:0] count;
    bit [31:0] word;
    int domain;
    int one_domain;
    int one_slice;
    int all;

    // one busy domain, in order, as fast as the ports take it
    domain = 4 * 9 + 1;
    stream_port = 3;
    stream_next = model.expected[domain];
    stream_domain = domain;
    measure(400, 2000, domain, one_domain);
    stream_domain = -1;
    wait_idle();
    // the stream keeps no dispatch contract: should the slice fall behind it, completions wait
    // beyond the window, which the spec allows; the rate shows it
    csr_read(slice_address(1, 'h102), count);
    if (count != wait_total[1]) begin
      $display("NOTE rates: the in-order stream waited %0d cycles beyond its window", count - wait_total[1]);
      wait_total[1] = count;
      model.sticky[1][3] = 1;
      csr_read(slice_address(1, 'h101), word);
      if (word[31] !== 0 || word[6:0] !== 7'd9)
        fail($sformatf("WAIT_STATUS of slice 1 %h after the in-order stream of local 9", word));
      model.wait_sequence[1] = word[13:8];
      model.wait_local[1] = 7'd9;
    end

    // one slice busy over every one of its domains
    set_active(0, model.domains - 1, 4'b0100);
    generator_sync();
    generate_pool = 1;
    measure(400, 2000, -1, one_slice);
    generate_pool = 0;
    wait_idle();

    // every slice busy, both egress ports
    set_active(0, 23, 4'b1111);
    generator_sync();
    generate_pool = 1;
    measure(400, 2000, -1, all);
    generate_pool = 0;
    wait_idle();

    $display("FIGURE one_domain_release_per_kcycle %0d", one_domain);
    $display("FIGURE slice_release_per_kcycle %0d", one_slice);
    $display("FIGURE egress_per_kcycle %0d", all);
    if (all < 1980)
      fail($sformatf("egress rate %0d per 1000 cycles with every slice busy, below 1980", all));
    expect_counters(0);
  endtask

  initial begin
    #250000;
    fail("watchdog: run did not finish");
    for (int port = 0; port < 8; port++)
      $display("  cluster port %0d: %0d queued, valid %b ready %b", port, port_queue[port].size(), cpl_valid[port], cpl_ready[port]);
    for (int port = 0; port < 2; port++)
      $display("  egress port %0d: %0d seen, valid %b ready %b", port, egress_seen[port], eg_valid[port], eg_ready[port]);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    int begun;

    void'($urandom(seed));
    #0.1;
    void'($urandom(seed));
    start_engine();
    begun = cycle;
    timed = test != "credits" && test != "rates";
    case (test)
      "window_edge": run_window_edge();
      "late_copy":   run_late_copy();
      "restart":     run_restart();
      "disable":     run_disable();
      "credits":     run_credits();
      "rates":       run_rates();
      default:       fail($sformatf("no test named %s", test));
    endcase
    cycles(20);
    if (timed)
      replay_egress(1);
    else if (model.outstanding() != 0)
      fail($sformatf("%0d descriptors never left", model.outstanding()));
    $display("NOTE %s: %0d core cycles, a slice write acts %0d edges after its request crosses", test, cycle - begun, write_delay);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
