module rob_slice_window #(
  parameter DOMAINS = 128
) (
  input                    clk,
  input                    reset,
  input                    clear,
  input                    scan_en,

  input                    check_valid,
  input                    check_hold,
  input  [6:0]             check_local,
  input  [5:0]             check_sequence,
  input  [63:0]            check_descriptor,
  output                   check_consume,

  input  [DOMAINS-1:0]     grant,
  input                    grant_valid,
  input  [2:0]             grant_bank,
  output [DOMAINS-1:0]     ready,
  output [3*DOMAINS-1:0]   head_bank,

  output                   pending_busy,
  output                   conflict,
  output                   event_conflict,
  output                   commit,
  output [2:0]             commit_bank,
  output [6:0]             commit_local,
  output [63:0]            commit_descriptor,

  input                    control_write,
  input  [6:0]             control_local,
  input                    control_enable,
  input  [5:0]             control_expected,
  input                    enable_write,
  input  [1:0]             enable_word,
  input  [31:0]            enable_data,

  output [DOMAINS-1:0]     enable_state,
  output [6*DOMAINS-1:0]   expected_state,
  output [8*DOMAINS-1:0]   slot_state,

  output                   event_accept,
  output                   event_duplicate,
  output                   event_stale,
  output                   event_disabled,
  output                   event_unimplemented,
  output                   event_wait,
  output                   event_cancel
);

  reg [DOMAINS-1:0]   enable;
  reg [6*DOMAINS-1:0] expected;
  reg [8*DOMAINS-1:0] slot_valid;
  reg [DOMAINS-1:0]   head;

  reg        pending_valid;
  reg [6:0]  pending_local;
  reg [2:0]  pending_slot;
  reg [2:0]  pending_bank;
  reg [63:0] pending_descriptor;

  wire [DOMAINS-1:0] enable_next;
  wire [127:0]       enable_next_all;
  wire [127:0]       enable_all;
  wire [767:0]       expected_all;
  wire [1023:0]      slot_all;

  generate
    if (DOMAINS < 128) begin : g_pad
      assign enable_all = {{(128-DOMAINS){1'b0}}, enable};
      assign enable_next_all = {{(128-DOMAINS){1'b0}}, enable_next};
      assign expected_all = {{(6*(128-DOMAINS)){1'b0}}, expected};
      assign slot_all = {{(8*(128-DOMAINS)){1'b0}}, slot_valid};
    end else begin : g_full
      assign enable_all = enable;
      assign enable_next_all = enable_next;
      assign expected_all = expected;
      assign slot_all = slot_valid;
    end
  endgenerate

  // pending write
  wire cancel;
  wire pending_free;
  wire load_pending;

  // the picker sees the conflict from flops alone, so a write that is also
  // cancelled still costs that cycle its grant
  assign cancel = pending_valid && !enable_next_all[pending_local];
  assign conflict = pending_valid && grant_valid && (grant_bank == pending_bank);
  assign event_conflict = conflict && !cancel;
  assign commit = pending_valid && !cancel && !conflict;
  assign pending_free = !pending_valid || commit || cancel;

  // window check
  wire       implemented;
  wire       domain_enabled;
  wire [5:0] domain_expected;
  wire [7:0] domain_slots;
  wire [5:0] offset;
  wire       in_window;
  wire       stale;
  wire       slot_held;
  wire       checking;
  wire       accept;

  assign implemented = check_local < DOMAINS;
  assign domain_enabled = enable_all[check_local];
  assign domain_expected = expected_all[6*check_local +: 6];
  assign domain_slots = slot_all[8*check_local +: 8];
  assign offset = check_sequence - domain_expected;
  assign in_window = offset[5:3] == 3'd0;
  assign stale = offset[5:3] == 3'd7;

  // a slot counts as held while its completion sits in the pending register
  assign slot_held = domain_slots[check_sequence[2:0]] || (pending_valid && (pending_local == check_local) && (pending_slot == check_sequence[2:0]));

  assign checking = check_valid && !check_hold;
  assign event_unimplemented = checking && !implemented;
  assign event_disabled = checking && implemented && !domain_enabled;
  assign accept = checking && implemented && domain_enabled && in_window && !slot_held;
  assign event_duplicate = checking && implemented && domain_enabled && in_window && slot_held;
  assign event_stale = checking && implemented && domain_enabled && stale;
  assign event_wait = checking && implemented && domain_enabled && !in_window && !stale;
  assign load_pending = accept && pending_free;
  assign event_accept = load_pending;
  assign event_cancel = cancel;
  assign check_consume = load_pending || event_unimplemented || event_disabled || event_duplicate || event_stale;

  always @(posedge clk) begin
    if (reset || clear)
      pending_valid <= 1'b0;
    else if (load_pending)
      pending_valid <= 1'b1;
    else if (commit || cancel)
      pending_valid <= 1'b0;
  end

  // the pending register loads only on a check, so its gate opens on any check
  wire pending_clk;

  rob_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (checking),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (load_pending) begin
      pending_local <= check_local;
      pending_slot <= check_sequence[2:0];
      pending_bank <= check_sequence[2:0] + check_local[2:0];
      pending_descriptor <= check_descriptor;
    end
  end

  assign pending_busy = pending_valid;
  assign commit_bank = pending_bank;
  assign commit_local = pending_local;
  assign commit_descriptor = pending_descriptor;

  // per-domain state
  genvar domain;
  genvar slot;
  generate
    for (domain = 0; domain < DOMAINS; domain = domain + 1) begin : g_domain
      localparam [2:0] SKEW = domain % 8;

      wire       control_hit;
      wire       word_hit;
      wire       written;
      wire       written_enable;
      wire       turn_on;
      wire       turn_off;
      wire [5:0] current;
      wire [2:0] head_slot;
      wire [2:0] next_slot;
      wire [7:0] slots;
      wire       commit_here;
      wire       commit_to_head;
      wire       commit_to_next;
      wire       rearm;
      wire       pending_here;
      wire       domain_clk;

      assign control_hit = control_write && (control_local == domain);
      assign word_hit = enable_write && (enable_word == domain / 32);
      assign written = control_hit || word_hit;
      assign written_enable = control_hit ? control_enable : enable_data[domain % 32];
      assign turn_on = written && written_enable && !enable[domain];
      assign turn_off = written && !written_enable && enable[domain];
      assign enable_next[domain] = written ? written_enable : enable[domain];

      assign current = expected[6*domain +: 6];
      assign head_slot = current[2:0];
      assign next_slot = current[2:0] + 3'd1;
      assign slots = slot_valid[8*domain +: 8];
      assign commit_here = commit && (pending_local == domain);
      assign commit_to_head = commit_here && (pending_slot == head_slot);
      assign commit_to_next = commit_here && (pending_slot == next_slot);

      // re-arm on a grant also takes a write landing on the next slot
      assign rearm = slots[next_slot] || commit_to_next;

      assign ready[domain] = head[domain] && enable[domain];
      assign head_bank[3*domain +: 3] = head_slot + SKEW;

      // The gate opens on every event that can change the domain's state. The picker grants
      // only a ready domain, so ready stands in for the grant, and the grant's late loop
      // stays out of the gate's enable.
      assign pending_here = pending_valid && (pending_local == domain);

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (ready[domain] || pending_here || written || clear),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (domain_clk)
      );

      always @(posedge domain_clk) begin
        if (reset)
          enable[domain] <= 1'b1;
        else if (written)
          enable[domain] <= written_enable;
      end

      always @(posedge domain_clk) begin
        if (reset)
          expected[6*domain +: 6] <= 6'd0;
        else if (turn_on && control_hit)
          expected[6*domain +: 6] <= control_expected;
        else if (turn_on)
          expected[6*domain +: 6] <= current + 6'd8;
        else if (grant[domain])
          expected[6*domain +: 6] <= current + 6'd1;
      end

      always @(posedge domain_clk) begin
        if (reset || clear || turn_off)
          head[domain] <= 1'b0;
        else if (grant[domain])
          head[domain] <= rearm;
        else if (commit_to_head)
          head[domain] <= 1'b1;
      end

      for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
        always @(posedge domain_clk) begin
          if (reset || clear || turn_off)
            slot_valid[8*domain+slot] <= 1'b0;
          else if (grant[domain] && (head_slot == slot))
            slot_valid[8*domain+slot] <= 1'b0;
          else if (commit_here && (pending_slot == slot))
            slot_valid[8*domain+slot] <= 1'b1;
        end
      end
    end
  endgenerate

  // the gates rely on this
  always @(posedge clk)
    if (!reset)
      assert ((grant & ~ready) == {DOMAINS{1'b0}});

  assign enable_state = enable;
  assign expected_state = expected;
  assign slot_state = slot_valid;

endmodule
