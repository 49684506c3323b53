`timescale 1ns/1ps

module rob_slice_sticky_tb;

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
      test = "clear_sweep";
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

  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // event kinds, by their STICKY bit
  localparam int DUPLICATE = 0;
  localparam int STALE = 1;
  localparam int UNIMPLEMENTED = 2;

  // kinds of access
  localparam int NONE = 0;
  localparam int READ_STICKY = 1;
  localparam int READ_COUNT = 2;
  localparam int WRITE_STICKY = 3;
  localparam int WRITE_COUNT = 4;

  localparam int LEAD = 10;
  localparam int SWEEP = 20;

  localparam int EVENT_LOCAL = 5;
  localparam int TRAFFIC_LOCAL = 20;

  int domains = 0;
  bit traffic = 0;
  int sent = 0;
  int released = 0;
  int accepted = 0;

  function string kind_name(int kind);
    case (kind)
      DUPLICATE: return "DUPLICATE";
      STALE:     return "STALE";
      default:   return "UNIMPLEMENTED";
    endcase
  endfunction

  function bit [11:0] counter_of(int kind);
    case (kind)
      DUPLICATE: return 12'h105;
      STALE:     return 12'h106;
      default:   return 12'h108;
    endcase
  endfunction

  // output driven and sampled after the falling edge, at random in traffic runs
  always @(negedge core_clk) begin
    #0.01;
    out_ready = traffic ? ($urandom_range(3) != 0) : 1'b1;
    if (rst_n && out_valid === 1 && out_ready)
      released++;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one completion offered for one cycle from the current falling edge, to an idle input
  task automatic offer(int local_index, bit [5:0] number);
    #0.01;
    if (in_ready !== 1)
      fail($sformatf("in_ready %b when local %0d sequence %0d is offered", in_ready, local_index, number));
    in_valid = 1;
    in_local = 7'(local_index);
    in_seq = number;
    in_desc = {32'(local_index), 26'd0, number};
    sent++;
    @(negedge core_clk);
    #0.01;
    in_valid = 0;
  endtask

  // register bus, as rob_slice_tb drives it, from the current falling edge
  task automatic rb_cycle(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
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

  task automatic rb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
    @(negedge core_clk);
    rb_cycle(write, address, data, result);
    @(negedge core_clk);
  endtask

  task automatic read_expected(int local_index, output bit [5:0] expected);
    bit [31:0] value;

    rb_access(0, 12'(local_index), 0, value);
    if (value[0] !== 1 || value[23:16] !== 8'd0)
      fail($sformatf("DOMAIN_CTRL[%0d] read %h when idle, expected enabled with no slot held", local_index, value));
    expected = value[13:8];
  endtask

  task automatic expect_expected(int local_index, bit [5:0] expected, string name);
    bit [5:0] value;

    read_expected(local_index, value);
    if (value !== expected)
      fail($sformatf("expected sequence of local %0d is %0d after %s, should be %0d", local_index, value, name, expected));
  endtask

  task automatic reset_slice();
    @(negedge core_clk);
    rst_n = 0;
    repeat (8) @(negedge core_clk);
    rst_n = 1;
    cycles(4);
  endtask

  task automatic discover_domains();
    bit [31:0] value;

    domains = 0;
    for (int index = 0; index < 4; index++) begin
      rb_access(0, 12'('h080 + index), 0, value);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if (value[bit_index] === 1)
          domains++;
    end
    if (domains < 96 || domains > 128)
      fail($sformatf("%0d domains enabled after reset", domains));
  endtask

  // one case, with the event's completion offered LEAD cycles and rb_req raised 'at' cycles
  // after the start
  task automatic run_case(int kind, int access, int at, bit [31:0] data,
                          output bit [31:0] seen, output bit [31:0] count, output bit [31:0] sticky);
    bit [5:0]  event_expected;
    bit [5:0]  traffic_expected;
    bit [11:0] address;
    bit [31:0] result;
    int        event_local;
    bit [5:0]  number;

    // slot held for a duplicate
    read_expected(EVENT_LOCAL, event_expected);
    read_expected(TRAFFIC_LOCAL, traffic_expected);
    @(negedge core_clk);
    if (kind == DUPLICATE) begin
      offer(EVENT_LOCAL, event_expected + 6'd1);
      accepted++;
      repeat (2) @(negedge core_clk);
    end
    if (traffic)
      for (int offset = 1; offset < 8; offset++) begin
        offer(TRAFFIC_LOCAL, traffic_expected + 6'(offset));
        accepted++;
        repeat (2) @(negedge core_clk);
      end
    cycles(20);

    rb_access(1, 'h100, 32'h1F, result);
    rb_access(1, counter_of(kind), 32'hFFFF_FFFF, result);
    cycles(4);

    case (kind)
      DUPLICATE: begin
        event_local = EVENT_LOCAL;
        number = event_expected + 6'd1;
      end
      STALE: begin
        event_local = EVENT_LOCAL;
        number = event_expected - 6'd1;
      end
      default: begin
        event_local = 127;
        number = 0;
      end
    endcase
    address = (access == READ_COUNT || access == WRITE_COUNT) ? counter_of(kind) : 12'h100;
    seen = 0;

    // in traffic runs the held descriptors of the other domain are released around the event
    @(negedge core_clk);
    fork
      begin
        if (traffic) begin
          offer(TRAFFIC_LOCAL, traffic_expected);
          accepted++;
          repeat (LEAD - 1) @(negedge core_clk);
        end else
          repeat (LEAD) @(negedge core_clk);
        offer(event_local, number);
      end
      if (access != NONE) begin
        repeat (at) @(negedge core_clk);
        rb_cycle(access == WRITE_STICKY || access == WRITE_COUNT, address, data, seen);
      end
    join
    cycles(40);

    rb_access(0, counter_of(kind), 0, count);
    rb_access(0, 'h100, 0, sticky);

    // the held slot is released, and the window is where it should be
    if (kind == DUPLICATE) begin
      @(negedge core_clk);
      offer(EVENT_LOCAL, event_expected);
      accepted++;
      cycles(20);
      expect_expected(EVENT_LOCAL, event_expected + 6'd2, "a duplicate");
    end else
      expect_expected(EVENT_LOCAL, event_expected, $sformatf("a case of %s", kind_name(kind)));
    cycles(20);
    expect_expected(TRAFFIC_LOCAL, traffic_expected + (traffic ? 6'd8 : 6'd0), "a case");
    if (released != accepted)
      fail($sformatf("%0d descriptors released after %0d accepted", released, accepted));
  endtask

  function bit [31:0] sticky_seen(bit [31:0] value);
    return traffic ? (value & 32'h0F) : value;
  endfunction

  // reads swept over the event find the edge at which the counter counts, and STICKY must be
  // set at that same edge
  task automatic find_count_edge(int kind, output int count_at);
    bit [31:0] seen;
    bit [31:0] count;
    bit [31:0] sticky;
    bit [31:0] flag;
    int        set_at;

    flag = 32'd1 << kind;
    count_at = -1;
    set_at = -1;
    for (int at = 0; at < SWEEP; at++) begin
      run_case(kind, READ_COUNT, at, 0, seen, count, sticky);
      if (seen !== 0 && seen !== 1)
        fail($sformatf("%s counter read %h at cycle %0d of the sweep, expected 0 or 1", kind_name(kind), seen, at));
      if (count_at >= 0 && seen !== 1)
        fail($sformatf("%s counter read %h at cycle %0d, after it counted at cycle %0d", kind_name(kind), seen, at, count_at));
      if (seen === 1 && count_at < 0)
        count_at = at;

      run_case(kind, READ_STICKY, at, 0, seen, count, sticky);
      seen = sticky_seen(seen);
      if (seen !== 0 && seen !== flag)
        fail($sformatf("STICKY read %h at cycle %0d of the %s sweep, expected 0 or %h", seen, at, kind_name(kind), flag));
      if (set_at >= 0 && seen !== flag)
        fail($sformatf("STICKY read %h at cycle %0d, after %s was set at cycle %0d", seen, at, kind_name(kind), set_at));
      if (seen === flag && set_at < 0)
        set_at = at;
      if (count !== 1 || sticky_seen(sticky) !== flag)
        fail($sformatf("%s counter %h and STICKY %h after the event, expected 1 and %h", kind_name(kind), count, sticky, flag));
    end
    $display("NOTE %s: counted at access cycle %0d, sticky bit set at %0d", kind_name(kind), count_at, set_at);
    if (count_at < 4 || count_at + 3 > SWEEP) begin
      fail($sformatf("the sweep does not cover the %s event: counted at access cycle %0d", kind_name(kind), count_at));
      count_at = -1;
    end else if (set_at != count_at) begin
      fail($sformatf("%s sticky bit set at access cycle %0d, counter counted at %0d", kind_name(kind), set_at, count_at));
    end
  endtask

  task automatic sweep_kind(int kind);
    bit [31:0] seen;
    bit [31:0] count;
    bit [31:0] sticky;
    bit [31:0] flag;
    bit [31:0] expected;
    int        count_at;

    if (kind == UNIMPLEMENTED && domains == 128) begin
      $display("NOTE DOMAINS is 128, UNIMPLEMENTED is not exercised");
      return;
    end
    flag = 32'd1 << kind;
    find_count_edge(kind, count_at);
    if (count_at < 0)
      return;

    // The event is registered on the edge before its count, and a clear on either edge leaves 0.
    // The sticky bit is set in every case.
    for (int at = count_at - 4; at <= count_at + 2; at++) begin
      run_case(kind, WRITE_COUNT, at, 32'hFFFF_FFFF, seen, count, sticky);
      expected = (at <= count_at - 2) ? 1 : 0;
      if (count !== expected)
        fail($sformatf("%s counter read %h after a clear at access cycle %0d (count at %0d), expected %0d",
                       kind_name(kind), count, at, count_at, expected));
      if (sticky_seen(sticky) !== flag)
        fail($sformatf("STICKY read %h after a clear of the %s counter at access cycle %0d (count at %0d), expected %h",
                       sticky, kind_name(kind), at, count_at, flag));
    end

    // a write of 1 to the bit, which the event wins on or before its edge
    for (int at = count_at - 2; at <= count_at + 1; at++) begin
      run_case(kind, WRITE_STICKY, at, flag, seen, count, sticky);
      expected = (at <= count_at) ? flag : 0;
      if (count !== 1)
        fail($sformatf("%s counter read %h after a write to STICKY at access cycle %0d, expected 1", kind_name(kind), count, at));
      if (sticky_seen(sticky) !== expected)
        fail($sformatf("STICKY read %h after a write of %h at access cycle %0d (%s set at %0d), expected %h",
                       sticky, flag, at, kind_name(kind), count_at, expected));
    end
  endtask

  initial begin
    #2000000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($urandom(seed));
    #0.1;
    reset_slice();
    discover_domains();
    case (test)
      "clear_sweep": traffic = 0;
      "traffic":     traffic = 1;
      default:       fail($sformatf("no run named %s", test));
    endcase
    if (test == "clear_sweep" || test == "traffic")
      for (int kind = DUPLICATE; kind <= UNIMPLEMENTED; kind++)
        sweep_kind(kind);
    traffic = 0;
    cycles(20);
    if (released != accepted)
      fail($sformatf("%0d descriptors released after %0d accepted", released, accepted));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
