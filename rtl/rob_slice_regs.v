module rob_slice_regs #(
  parameter DOMAINS = 128
) (
  input                    clk,
  input                    reset,
  input                    scan_en,

  input                    rb_req,
  input                    rb_write,
  input  [11:0]            rb_addr,
  input  [31:0]            rb_wdata,
  output reg               rb_ack,
  output reg [31:0]        rb_rdata,

  output                   control_write,
  output [6:0]             control_local,
  output                   control_enable,
  output [5:0]             control_expected,
  output                   enable_write,
  output [1:0]             enable_word,
  output [31:0]            enable_data,

  input  [DOMAINS-1:0]     enable_state,
  input  [6*DOMAINS-1:0]   expected_state,
  input  [8*DOMAINS-1:0]   slot_state,

  input                    event_accept,
  input                    event_release,
  input                    event_duplicate,
  input                    event_stale,
  input                    event_disabled,
  input                    event_cancel,
  input                    event_unimplemented,
  input                    event_wait,
  input                    event_conflict,
  input  [6:0]             wait_local,
  input  [5:0]             wait_sequence
);

  // bus input register
  reg        request;
  reg        write;
  reg [11:0] address;
  reg [31:0] data;

  always @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= rb_req;
  end

  always @(posedge clk) begin
    if (rb_req) begin
      write <= rb_write;
      address <= rb_addr;
      data <= rb_wdata;
    end
  end

  // decode
  wire control_space;
  wire enable_space;
  wire status_space;
  wire register_write;

  assign control_space = address[11:7] == 5'd0;
  assign enable_space = address[11:2] == 10'h020;
  assign status_space = address[11:4] == 8'h10;
  assign register_write = request && write;

  assign control_write = register_write && control_space && (address[6:0] < DOMAINS);
  assign control_local = address[6:0];
  assign control_enable = data[0];
  assign control_expected = data[13:8];
  assign enable_write = register_write && enable_space;
  assign enable_word = address[1:0];
  assign enable_data = data;

  wire sticky_write;
  wire wait_cycles_clear;
  wire accept_clear;
  wire release_clear;
  wire duplicate_clear;
  wire stale_clear;
  wire disabled_clear;
  wire unimplemented_clear;
  wire conflict_clear;

  assign sticky_write = register_write && status_space && (address[3:0] == 4'h0);
  assign wait_cycles_clear = register_write && status_space && (address[3:0] == 4'h2);
  assign accept_clear = register_write && status_space && (address[3:0] == 4'h3);
  assign release_clear = register_write && status_space && (address[3:0] == 4'h4);
  assign duplicate_clear = register_write && status_space && (address[3:0] == 4'h5);
  assign stale_clear = register_write && status_space && (address[3:0] == 4'h6);
  assign disabled_clear = register_write && status_space && (address[3:0] == 4'h7);
  assign unimplemented_clear = register_write && status_space && (address[3:0] == 4'h8);
  assign conflict_clear = register_write && status_space && (address[3:0] == 4'h9);

  // event register
  // a clear also drops the event registered on the same edge, so a counter
  // cleared in the cycle in which it counts reads 0 afterwards
  reg       accept_seen;
  reg       release_seen;
  reg       duplicate_seen;
  reg       stale_seen;
  reg [1:0] disabled_seen;
  reg       unimplemented_seen;
  reg       wait_seen;
  reg       conflict_seen;
  reg       duplicate_flag;
  reg       stale_flag;
  reg       unimplemented_flag;
  reg [6:0] wait_local_seen;
  reg [5:0] wait_sequence_seen;

  always @(posedge clk) begin
    if (reset) begin
      accept_seen <= 1'b0;
      release_seen <= 1'b0;
      duplicate_seen <= 1'b0;
      stale_seen <= 1'b0;
      disabled_seen <= 2'd0;
      unimplemented_seen <= 1'b0;
      wait_seen <= 1'b0;
      conflict_seen <= 1'b0;
      duplicate_flag <= 1'b0;
      stale_flag <= 1'b0;
      unimplemented_flag <= 1'b0;
    end else begin
      accept_seen <= event_accept && !accept_clear;
      release_seen <= event_release && !release_clear;
      duplicate_seen <= event_duplicate && !duplicate_clear;
      stale_seen <= event_stale && !stale_clear;
      disabled_seen <= disabled_clear ? 2'd0 : {1'b0, event_disabled} + {1'b0, event_cancel};
      unimplemented_seen <= event_unimplemented && !unimplemented_clear;
      wait_seen <= event_wait;
      conflict_seen <= event_conflict && !conflict_clear;
      duplicate_flag <= event_duplicate;
      stale_flag <= event_stale;
      unimplemented_flag <= event_unimplemented;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      wait_local_seen <= 7'd0;
      wait_sequence_seen <= 6'd0;
    end else if (event_wait) begin
      wait_local_seen <= wait_local;
      wait_sequence_seen <= wait_sequence;
    end
  end

  // counters and status, clocked only when something changes
  wire counter_enable;
  wire counter_clk;

  assign counter_enable = accept_seen || release_seen || duplicate_flag || stale_flag || (disabled_seen != 2'd0) || unimplemented_flag || wait_seen || conflict_seen || (register_write && status_space);

  rob_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  reg [31:0] wait_cycles;
  reg [31:0] accept_count;
  reg [31:0] release_count;
  reg [31:0] duplicate_count;
  reg [31:0] stale_count;
  reg [31:0] disabled_count;
  reg [31:0] unimplemented_count;
  reg [31:0] conflict_count;
  reg [3:0]  sticky;
  reg        conflict_sticky;

  always @(posedge counter_clk) begin
    if (reset || wait_cycles_clear)
      wait_cycles <= 32'd0;
    else if (wait_seen)
      wait_cycles <= wait_cycles + 32'd1;
  end

  always @(posedge counter_clk) begin
    if (reset || accept_clear)
      accept_count <= 32'd0;
    else if (accept_seen)
      accept_count <= accept_count + 32'd1;
  end

  always @(posedge counter_clk) begin
    if (reset || release_clear)
      release_count <= 32'd0;
    else if (release_seen)
      release_count <= release_count + 32'd1;
  end

  always @(posedge counter_clk) begin
    if (reset || duplicate_clear)
      duplicate_count <= 32'd0;
    else if (duplicate_seen)
      duplicate_count <= duplicate_count + 32'd1;
  end

  always @(posedge counter_clk) begin
    if (reset || stale_clear)
      stale_count <= 32'd0;
    else if (stale_seen)
      stale_count <= stale_count + 32'd1;
  end

  always @(posedge counter_clk) begin
    if (reset || disabled_clear)
      disabled_count <= 32'd0;
    else
      disabled_count <= disabled_count + {30'd0, disabled_seen};
  end

  always @(posedge counter_clk) begin
    if (reset || unimplemented_clear)
      unimplemented_count <= 32'd0;
    else if (unimplemented_seen)
      unimplemented_count <= unimplemented_count + 32'd1;
  end

  always @(posedge counter_clk) begin
    if (reset || conflict_clear)
      conflict_count <= 32'd0;
    else if (conflict_seen)
      conflict_count <= conflict_count + 32'd1;
  end

  // sticky bits, a new error wins over a clear on the same edge
  wire [3:0] sticky_set;
  wire [3:0] sticky_clear;

  assign sticky_set = {wait_seen, unimplemented_flag, stale_flag, duplicate_flag};
  assign sticky_clear = sticky_write ? data[3:0] : 4'd0;

  always @(posedge counter_clk) begin
    if (reset)
      sticky <= 4'd0;
    else
      sticky <= (sticky & ~sticky_clear) | sticky_set;
  end

  // revision 0x02: sticky bit 4, set by every bank conflict, also in a cycle in which
  // the conflict counter is cleared; a new conflict wins over a clear on the same edge
  wire conflict_sticky_clear;

  assign conflict_sticky_clear = sticky_write && data[4];

  always @(posedge clk) begin
    if (reset)
      conflict_sticky <= 1'b0;
    else
      conflict_sticky <= (conflict_sticky && !conflict_sticky_clear) || event_conflict;
  end

  // read select
  wire [127:0]  enable_all;
  wire [767:0]  expected_all;
  wire [1023:0] slot_all;

  generate
    if (DOMAINS < 128) begin : g_pad
      assign enable_all = {{(128-DOMAINS){1'b0}}, enable_state};
      assign expected_all = {{(6*(128-DOMAINS)){1'b0}}, expected_state};
      assign slot_all = {{(8*(128-DOMAINS)){1'b0}}, slot_state};
    end else begin : g_full
      assign enable_all = enable_state;
      assign expected_all = expected_state;
      assign slot_all = slot_state;
    end
  endgenerate

  wire [31:0] control_value;
  wire [31:0] enable_value;
  reg  [31:0] status_value;

  assign control_value = {8'd0, slot_all[8*address[6:0] +: 8], 2'd0, expected_all[6*address[6:0] +: 6], 7'd0, enable_all[address[6:0]]};
  assign enable_value = enable_all[32*address[1:0] +: 32];

  always @* begin
    case (address[3:0])
      4'h0: status_value = {27'd0, conflict_sticky, sticky};
      4'h1: status_value = {wait_seen, 17'd0, wait_sequence_seen, 1'b0, wait_local_seen};
      4'h2: status_value = wait_cycles;
      4'h3: status_value = accept_count;
      4'h4: status_value = release_count;
      4'h5: status_value = duplicate_count;
      4'h6: status_value = stale_count;
      4'h7: status_value = disabled_count;
      4'h8: status_value = unimplemented_count;
      4'h9: status_value = conflict_count;
      default: status_value = 32'd0;
    endcase
  end

  // reads sample one cycle after the write edge, so they return the state
  // left by every completion checked before the request
  reg        reading;
  reg        reply;
  reg [31:0] reply_data;

  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      reply <= 1'b0;
    end else begin
      reading <= request;
      reply <= reading;
    end
  end

  always @(posedge clk) begin
    if (reading) begin
      if (write)
        reply_data <= 32'd0;
      else if (control_space)
        reply_data <= control_value;
      else if (enable_space)
        reply_data <= enable_value;
      else if (status_space)
        reply_data <= status_value;
      else
        reply_data <= 32'd0;
    end
  end

  // bus output register
  always @(posedge clk) begin
    if (reset)
      rb_ack <= 1'b0;
    else
      rb_ack <= reply;
  end

  always @(posedge clk) begin
    if (reset)
      rb_rdata <= 32'd0;
    else if (reply)
      rb_rdata <= reply_data;
  end

endmodule
