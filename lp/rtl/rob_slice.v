module rob_slice #(
  parameter DOMAINS = 104
) (
  input         core_clk,
  input         rst_n,
  input         in_valid,
  output        in_ready,
  input  [6:0]  in_local,
  input  [5:0]  in_seq,
  input  [63:0] in_desc,
  output        out_valid,
  input         out_ready,
  output [63:0] out_desc,
  input         rb_req,
  input         rb_write,
  input  [11:0] rb_addr,
  input  [31:0] rb_wdata,
  output        rb_ack,
  output [31:0] rb_rdata,
  input         mb_start,
  output        mb_done,
  output [7:0]  mb_fail,
  input         scan_en,
  input  [5:0]  scan_in,
  output [5:0]  scan_out
);

  // reset register
  reg reset;

  always @(posedge core_clk) begin
    reset <= !rst_n;
  end

  // bist control
  localparam [1:0] BIST_IDLE = 2'd0;
  localparam [1:0] BIST_DRAIN = 2'd1;
  localparam [1:0] BIST_RUN = 2'd2;
  localparam [1:0] BIST_DONE = 2'd3;

  reg [1:0] bist_state;
  reg       start_seen;
  reg       bist_clear;
  reg       done_flag;

  wire hold;
  wire drained;
  wire march_active;
  wire march_done;
  wire march_start;

  assign hold = start_seen || (bist_state != BIST_IDLE);
  assign march_start = (bist_state == BIST_RUN) || (bist_state == BIST_DONE);

  always @(posedge core_clk) begin
    if (reset)
      start_seen <= 1'b0;
    else
      start_seen <= mb_start;
  end

  always @(posedge core_clk) begin
    if (reset) begin
      bist_state <= BIST_IDLE;
      bist_clear <= 1'b0;
      done_flag <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (start_seen)
            bist_state <= BIST_DRAIN;
        end
        BIST_DRAIN: begin
          if (drained)
            bist_state <= BIST_RUN;
        end
        BIST_RUN: begin
          if (march_done) begin
            bist_state <= BIST_DONE;
            bist_clear <= 1'b1;
          end
        end
        default: begin
          done_flag <= !bist_clear;
          if (!start_seen) begin
            bist_state <= BIST_IDLE;
            done_flag <= 1'b0;
          end
        end
      endcase
    end
  end

  // input register
  reg input_open;

  wire        check_valid;
  wire        check_consume;
  wire        skid_ready;
  wire        taken;
  wire        spare_next;
  wire [76:0] check_word;

  assign taken = in_valid && input_open;
  assign spare_next = check_valid && !check_consume && (!skid_ready || taken);

  // ready is a flop, so it is set only when the spare entry will be free
  always @(posedge core_clk) begin
    if (reset || bist_clear)
      input_open <= 1'b0;
    else
      input_open <= !spare_next && !hold;
  end

  rob_skid #(
    .WIDTH (77)
  ) u_input (
    .clk       (core_clk),
    .reset     (reset || bist_clear),
    .in_valid  (taken),
    .in_ready  (skid_ready),
    .in_data   ({in_local, in_seq, in_desc}),
    .out_valid (check_valid),
    .out_ready (check_consume),
    .out_data  (check_word)
  );

  assign in_ready = input_open;

  // window and domain state
  wire [DOMAINS-1:0]   ready;
  wire [3*DOMAINS-1:0] head_bank;
  wire [DOMAINS-1:0]   grant;
  wire                 granting;
  wire                 grant_valid;
  wire [6:0]           grant_local;
  wire [2:0]           grant_bank;
  wire                 pending_busy;
  wire                 conflict;
  wire                 commit;
  wire [2:0]           commit_bank;
  wire [6:0]           commit_local;
  wire [63:0]          commit_descriptor;

  wire                 control_write;
  wire [6:0]           control_local;
  wire                 control_enable;
  wire [5:0]           control_expected;
  wire                 enable_write;
  wire [1:0]           enable_word;
  wire [31:0]          enable_data;
  wire [DOMAINS-1:0]   enable_state;
  wire [6*DOMAINS-1:0] expected_state;
  wire [8*DOMAINS-1:0] slot_state;

  wire event_accept;
  wire event_duplicate;
  wire event_stale;
  wire event_disabled;
  wire event_unimplemented;
  wire event_wait;
  wire event_cancel;
  wire event_release;
  wire event_conflict;

  rob_slice_window #(
    .DOMAINS (DOMAINS)
  ) u_window (
    .clk                 (core_clk),
    .reset               (reset),
    .clear               (bist_clear),
    .scan_en             (scan_en),
    .check_valid         (check_valid),
    .check_hold          (hold),
    .check_local         (check_word[76:70]),
    .check_sequence      (check_word[69:64]),
    .check_descriptor    (check_word[63:0]),
    .check_consume       (check_consume),
    .grant               (grant),
    .grant_valid         (grant_valid),
    .grant_bank          (grant_bank),
    .ready               (ready),
    .head_bank           (head_bank),
    .pending_busy        (pending_busy),
    .conflict            (conflict),
    .event_conflict      (event_conflict),
    .commit              (commit),
    .commit_bank         (commit_bank),
    .commit_local        (commit_local),
    .commit_descriptor   (commit_descriptor),
    .control_write       (control_write),
    .control_local       (control_local),
    .control_enable      (control_enable),
    .control_expected    (control_expected),
    .enable_write        (enable_write),
    .enable_word         (enable_word),
    .enable_data         (enable_data),
    .enable_state        (enable_state),
    .expected_state      (expected_state),
    .slot_state          (slot_state),
    .event_accept        (event_accept),
    .event_duplicate     (event_duplicate),
    .event_stale         (event_stale),
    .event_disabled      (event_disabled),
    .event_unimplemented (event_unimplemented),
    .event_wait          (event_wait),
    .event_cancel        (event_cancel)
  );

  // picker
  wire credit;
  wire allow;

  assign allow = credit && !hold && !conflict;

  rob_slice_picker #(
    .DOMAINS (DOMAINS)
  ) u_picker (
    .clk         (core_clk),
    .reset       (reset),
    .ready       (ready),
    .head_bank   (head_bank),
    .allow       (allow),
    .grant       (grant),
    .granting    (granting),
    .grant_valid (grant_valid),
    .grant_local (grant_local),
    .grant_bank  (grant_bank)
  );

  // read pipeline after the grant register
  reg       read_issued;
  reg [2:0] read_issued_bank;
  reg       read_returning;
  reg [2:0] read_returning_bank;
  reg       read_captured;
  reg [7:0] read_captured_select;

  always @(posedge core_clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      read_captured <= 1'b0;
      read_captured_select <= 8'd0;
    end else begin
      read_issued <= grant_valid;
      read_returning <= read_issued;
      read_captured <= read_returning;
      read_captured_select <= read_returning ? (8'd1 << read_returning_bank) : 8'd0;
    end
  end

  always @(posedge core_clk) begin
    read_issued_bank <= grant_bank;
    read_returning_bank <= read_issued_bank;
  end

  assign drained = !grant_valid && !read_issued && !read_returning && !read_captured && !pending_busy && !march_done;

  // march engine
  wire        access_valid;
  wire        access_write;
  wire [6:0]  access_address;
  wire [63:0] access_data;
  wire        check_ready;
  wire [63:0] check_data;
  wire        march_clk;

  rob_clock_gate u_march_gate (
    .clk         (core_clk),
    .enable      (march_start || march_active || march_done),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  rob_march #(
    .ADDRESS_BITS   (7),
    .RETURN_LATENCY (2)
  ) u_march (
    .clk            (march_clk),
    .reset          (reset),
    .start          (march_start),
    .active         (march_active),
    .done           (march_done),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .check_valid    (check_ready),
    .check_data     (check_data)
  );

  // banks
  wire [511:0] capture;
  wire [7:0]   fail;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      rob_slice_bank u_bank (
        .clk           (core_clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_valid    (grant_valid && (grant_bank == bank)),
        .read_address  (grant_local),
        .write_valid   (commit && (commit_bank == bank)),
        .write_open    (pending_busy && (commit_bank == bank)),
        .write_address (commit_local),
        .write_data    (commit_descriptor),
        .bist_select   (march_active),
        .bist_valid    (access_valid),
        .bist_write    (access_write),
        .bist_address  (access_address),
        .bist_data     (access_data),
        .fail_clear    (bist_state == BIST_DRAIN),
        .check_valid   (check_ready),
        .check_data    (check_data),
        .capture       (capture[64*bank +: 64]),
        .fail          (fail[bank])
      );
    end
  endgenerate

  // output queue
  rob_slice_outq u_outq (
    .clk         (core_clk),
    .reset       (reset),
    .flush       (hold),
    .scan_en     (scan_en),
    .push        (read_captured),
    .push_select (read_captured_select),
    .capture     (capture),
    .grant       (granting),
    .credit      (credit),
    .released    (event_release),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_desc    (out_desc)
  );

  // registers
  rob_slice_regs #(
    .DOMAINS (DOMAINS)
  ) u_regs (
    .clk                 (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .rb_req              (rb_req),
    .rb_write            (rb_write),
    .rb_addr             (rb_addr),
    .rb_wdata            (rb_wdata),
    .rb_ack              (rb_ack),
    .rb_rdata            (rb_rdata),
    .control_write       (control_write),
    .control_local       (control_local),
    .control_enable      (control_enable),
    .control_expected    (control_expected),
    .enable_write        (enable_write),
    .enable_word         (enable_word),
    .enable_data         (enable_data),
    .enable_state        (enable_state),
    .expected_state      (expected_state),
    .slot_state          (slot_state),
    .event_accept        (event_accept),
    .event_release       (event_release),
    .event_duplicate     (event_duplicate),
    .event_stale         (event_stale),
    .event_disabled      (event_disabled),
    .event_cancel        (event_cancel),
    .event_unimplemented (event_unimplemented),
    .event_wait          (event_wait),
    .event_conflict      (event_conflict),
    .wait_local          (check_word[76:70]),
    .wait_sequence       (check_word[69:64])
  );

  assign mb_done = done_flag;
  assign mb_fail = fail;
  assign scan_out = 6'd0;

endmodule
