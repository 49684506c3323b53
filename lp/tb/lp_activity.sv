// Activity of a slice's state groups under a locked bench: bound into every rob_slice,
// it reads the slice's own nets and prints its counts when the simulation ends.
module lp_activity #(
  parameter DOMAINS = 104
) (
  input                   clk,
  input                   reset,
  input                   clear,
  input [DOMAINS-1:0]     ready,
  input [DOMAINS-1:0]     grant,
  input                   pending_valid,
  input [6:0]             pending_local,
  input [2:0]             pending_bank,
  input                   control_write,
  input [6:0]             control_local,
  input                   enable_write,
  input [1:0]             enable_word,
  input [DOMAINS-1:0]     enable_state,
  input [6*DOMAINS-1:0]   expected_state,
  input [8*DOMAINS-1:0]   slot_state,
  input [DOMAINS-1:0]     head_state,
  input                   check_valid,
  input                   check_hold,
  input                   load_pending,
  input                   push,
  input [2:0]             write_pointer,
  input                   to_spare,
  input                   commit,
  input [2:0]             commit_bank,
  input                   march_active,
  input                   bist_write
);

  longint cycles = 0;
  longint ready_sum = 0, changed_sum = 0, grant_cycles = 0;
  longint open_grant = 0, open_ready = 0, open_split = 0;
  longint pending_load = 0, pending_open = 0;
  longint spare_load = 0, spare_open = 0;
  longint bank_load = 0, bank_open = 0;
  int ready_max = 0, changed_max = 0;

  reg [DOMAINS-1:0]   last_enable;
  reg [6*DOMAINS-1:0] last_expected;
  reg [8*DOMAINS-1:0] last_slots;
  reg [DOMAINS-1:0]   last_head;
  reg [DOMAINS-1:0]   last_grant;
  reg                 started = 1'b0;

  // each domain's update terms, flops alone but for grant
  function automatic bit written(int domain);
    return (control_write && control_local == domain) || (enable_write && enable_word == domain / 32);
  endfunction

  always @(posedge clk) begin
    int ready_count, changed_count;
    if (started && !reset) begin
      cycles++;
      ready_count = $countones(ready);
      changed_count = 0;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        bit base;
        if (enable_state[domain] != last_enable[domain] || head_state[domain] != last_head[domain]
            || expected_state[6*domain +: 6] != last_expected[6*domain +: 6] || slot_state[8*domain +: 8] != last_slots[8*domain +: 8])
          changed_count++;
        base = (pending_valid && pending_local == domain) || written(domain) || clear;
        open_grant += (base || grant[domain]);
        open_ready += (base || ready[domain]);
        open_split += (base || last_grant[domain]);
      end
      ready_sum += ready_count;
      changed_sum += changed_count;
      if (ready_count > ready_max) ready_max = ready_count;
      if (changed_count > changed_max) changed_max = changed_count;
      grant_cycles += (grant != 0);
      pending_load += load_pending;
      pending_open += (check_valid && !check_hold);
      spare_load += to_spare;
      spare_open += push;
      bank_load += march_active ? (bist_write ? 8 : 0) : commit;
      bank_open += march_active ? 8 : pending_valid;
    end
    started <= 1'b1;
    last_enable <= enable_state;
    last_expected <= expected_state;
    last_slots <= slot_state;
    last_head <= head_state;
    last_grant <= grant;
  end

  // the state changes seen here lag the enables by a cycle, so they are counted on the same edge
  final begin
    if (cycles == 0)
      $display("ACTIVITY %m no cycles");
    else begin
      $display("ACTIVITY %m cycles %0d", cycles);
      $display("ACTIVITY %m ready_mean %0.3f ready_max %0d", real'(ready_sum) / cycles, ready_max);
      $display("ACTIVITY %m changed_mean %0.3f changed_max %0d grant_rate %0.3f", real'(changed_sum) / cycles, changed_max, real'(grant_cycles) / cycles);
      $display("ACTIVITY %m open_gates grant %0.3f ready %0.3f split %0.3f of %0d", real'(open_grant) / cycles, real'(open_ready) / cycles, real'(open_split) / cycles, DOMAINS);
      $display("ACTIVITY %m pending load %0.3f superset %0.3f", real'(pending_load) / cycles, real'(pending_open) / cycles);
      $display("ACTIVITY %m spare load %0.3f superset %0.3f (an entry: superset/7)", real'(spare_load) / cycles, real'(spare_open) / cycles);
      $display("ACTIVITY %m bank_data load %0.3f superset %0.3f (banks loading or open a cycle, of 8)", real'(bank_load) / cycles, real'(bank_open) / cycles);
    end
  end

endmodule

bind rob_slice lp_activity #(.DOMAINS(DOMAINS)) u_activity (
  .clk            (core_clk),
  .reset          (reset),
  .clear          (bist_clear),
  .ready          (ready),
  .grant          (grant),
  .pending_valid  (u_window.pending_valid),
  .pending_local  (u_window.pending_local),
  .pending_bank   (u_window.pending_bank),
  .control_write  (control_write),
  .control_local  (control_local),
  .enable_write   (enable_write),
  .enable_word    (enable_word),
  .enable_state   (enable_state),
  .expected_state (expected_state),
  .slot_state     (slot_state),
  .head_state     (u_window.head),
  .check_valid    (check_valid),
  .check_hold     (hold),
  .load_pending   (u_window.load_pending),
  .push           (read_captured),
  .write_pointer  (u_outq.write_pointer),
  .to_spare       (u_outq.to_spare),
  .commit         (commit),
  .commit_bank    (commit_bank),
  .march_active   (march_active),
  .bist_write     (access_valid && access_write)
);
