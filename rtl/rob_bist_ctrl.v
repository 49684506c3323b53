module rob_bist_ctrl (
  input         clk,
  input         reset,
  input         scan_en,
  input         start,
  output        busy,
  output        done,
  output        fail,
  output        hold,
  output [31:0] fail_slice,
  output [3:0]  fail_fifo,
  output [31:0] cycles,
  output [3:0]  slice_start,
  input  [3:0]  slice_done,
  input  [31:0] slice_fail,
  output        fifo_start,
  input         fifo_done,
  input  [3:0]  fifo_fail
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] RUN = 2'd1;
  localparam [1:0] RELEASE = 2'd2;

  reg [1:0]  state;
  reg        running;
  reg        finished;
  reg [3:0]  slice_start_q;
  reg        fifo_start_q;
  reg [3:0]  slice_done_q;
  reg        fifo_done_q;
  reg [31:0] fail_slice_q;
  reg [3:0]  fail_fifo_q;
  reg [31:0] cycle_count;

  wire launch;
  wire all_done;
  wire all_released;
  wire result_clk;

  assign launch = (state == IDLE) & start;
  assign all_done = (&slice_done_q) & fifo_done_q;
  assign all_released = !(|slice_done_q) & !fifo_done_q;

  // engine done levels, registered beside the controller
  always @(posedge clk) begin
    if (reset) begin
      slice_done_q <= 4'd0;
      fifo_done_q <= 1'b0;
    end else begin
      slice_done_q <= slice_done;
      fifo_done_q <= fifo_done;
    end
  end

  // four-phase handshake with every engine
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      running <= 1'b0;
      finished <= 1'b0;
      slice_start_q <= 4'd0;
      fifo_start_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            running <= 1'b1;
            finished <= 1'b0;
            slice_start_q <= 4'hf;
            fifo_start_q <= 1'b1;
          end
        end
        RUN: begin
          if (all_done) begin
            state <= RELEASE;
            slice_start_q <= 4'd0;
            fifo_start_q <= 1'b0;
          end
        end
        default: begin
          if (all_released) begin
            state <= IDLE;
            running <= 1'b0;
            finished <= 1'b1;
          end
        end
      endcase
    end
  end

  // results and cycle count
  rob_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (launch | running),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    if (reset | launch) begin
      fail_slice_q <= 32'd0;
      fail_fifo_q <= 4'd0;
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      if (state == RUN && all_done) begin
        fail_slice_q <= slice_fail;
        fail_fifo_q <= fifo_fail;
      end
    end
  end

  assign busy = running;
  assign done = finished;
  assign fail = (|fail_slice_q) | (|fail_fifo_q);
  assign hold = start | running;
  assign fail_slice = fail_slice_q;
  assign fail_fifo = fail_fifo_q;
  assign cycles = cycle_count;
  assign slice_start = slice_start_q;
  assign fifo_start = fifo_start_q;

endmodule
