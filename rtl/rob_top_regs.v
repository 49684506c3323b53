module rob_top_regs (
  input          clk,
  input          reset,
  input          scan_en,
  input          access_valid,
  input          access_write,
  input  [15:0]  access_addr,
  input  [31:0]  access_wdata,
  output         access_done,
  output [31:0]  access_rdata,
  output [3:0]   rb_req,
  output         rb_write,
  output [11:0]  rb_addr,
  output [31:0]  rb_wdata,
  input  [3:0]   rb_ack,
  input  [127:0] rb_rdata,
  input  [7:0]   parity_error,
  input  [1:0]   egress_transfer,
  output         bist_start,
  input          bist_busy,
  input          bist_done,
  input          bist_fail,
  input  [31:0]  bist_fail_slice,
  input  [3:0]   bist_fail_fifo,
  input  [31:0]  bist_cycles
);

  localparam [23:0] ID_PART = 24'h524F_42;
  localparam [7:0]  ID_REVISION = 8'h02;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DECODE = 2'd1;
  localparam [1:0] WAIT_SLICE = 2'd2;

  reg [1:0]  state;
  reg        request_write;
  reg [15:0] request_addr;
  reg [31:0] request_wdata;
  reg        done;
  reg [31:0] response;
  reg [3:0]  bus_req;
  reg        bus_write;
  reg [11:0] bus_addr;
  reg [31:0] bus_wdata;
  reg        bus_ack;
  reg [31:0] bus_rdata;
  reg        start_march;
  reg [7:0]  parity_sticky;
  reg [7:0]  parity_clear;
  reg [1:0]  egress_clear;
  reg [7:0]  sticky_clear;
  reg [31:0] read_value;

  wire        request_clk;
  wire        top_select;
  wire        slice_select;
  wire [1:0]  slice_index;
  wire        top_write;
  wire [7:0]  parity_select;
  wire [255:0] parity_count;
  wire [63:0]  egress_count;
  wire [7:0]   revision;

  // revision byte of the ID
  genvar index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_revision
      rob_tie_bit #(
        .VALUE (ID_REVISION[index])
      ) u_bit (
        .value (revision[index])
      );
    end
  endgenerate

  // request fields, taken from the front end once per access
  rob_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (access_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_write <= access_write;
    request_addr <= access_addr;
    request_wdata <= access_wdata;
  end

  // decode
  assign top_select = request_addr[15:12] == 4'd0;
  assign slice_select = (request_addr[15:12] >= 4'd1) & (request_addr[15:12] <= 4'd4);
  assign slice_index = request_addr[13:12] - 2'd1;
  assign top_write = (state == DECODE) & top_select & request_write;

  // access sequencing
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      bus_req <= 4'd0;
    end else begin
      done <= 1'b0;
      bus_req <= 4'd0;
      case (state)
        IDLE: begin
          if (access_valid)
            state <= DECODE;
        end
        DECODE: begin
          if (slice_select) begin
            state <= WAIT_SLICE;
            bus_req[slice_index] <= 1'b1;
          end else begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          if (bus_ack) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == DECODE) begin
      if (top_select && !request_write)
        response <= read_value;
      else
        response <= 32'd0;
    end else if (state == WAIT_SLICE && bus_ack) begin
      response <= request_write ? 32'd0 : bus_rdata;
    end
  end

  assign access_done = done;
  assign access_rdata = response;

  // register bus to the slices, registered at both ends
  always @(posedge clk) begin
    if (state == DECODE && slice_select) begin
      bus_write <= request_write;
      bus_addr <= request_addr[11:0];
      bus_wdata <= request_wdata;
    end
  end

  always @(posedge clk) begin
    if (reset)
      bus_ack <= 1'b0;
    else
      bus_ack <= (state == WAIT_SLICE) & rb_ack[slice_index] & !bus_ack;
  end

  always @(posedge clk) begin
    bus_rdata <= rb_rdata[32*slice_index +: 32];
  end

  assign rb_req = bus_req;
  assign rb_write = bus_write;
  assign rb_addr = bus_addr;
  assign rb_wdata = bus_wdata;

  // write strobes, registered so that they reach the counter clock gates
  // from a flop, and the write acts one edge after the decode

  generate
    for (index = 0; index < 8; index = index + 1) begin : parity_strobe
      assign parity_select[index] = request_addr[11:0] == 12'h010 + index;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      parity_clear <= 8'd0;
      egress_clear <= 2'd0;
      sticky_clear <= 8'd0;
      start_march <= 1'b0;
    end else begin
      parity_clear <= {8{top_write}} & parity_select;
      egress_clear[0] <= top_write & (request_addr[11:0] == 12'h020);
      egress_clear[1] <= top_write & (request_addr[11:0] == 12'h021);
      sticky_clear <= {8{top_write & (request_addr[11:0] == 12'h018)}} & request_wdata[7:0];
      start_march <= top_write & (request_addr[11:0] == 12'h001) & request_wdata[0];
    end
  end

  assign bist_start = start_march;

  // counters, each clocked only when it counts or clears
  generate
    for (index = 0; index < 8; index = index + 1) begin : parity_counter
      wire       counter_clk;
      wire       count_full;
      reg [15:0] count;

      // revision 0x02: a parity counter holds at 0xFFFF, since a full counter takes no count
      assign count_full = &count;

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      ((parity_error[index] & ~count_full) | parity_clear[index]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (reset | parity_clear[index])
          count <= 16'd0;
        else
          count <= count + 1'b1;
      end

      assign parity_count[32*index +: 32] = {16'd0, count};
    end

    for (index = 0; index < 2; index = index + 1) begin : egress_counter
      wire       counter_clk;
      reg [31:0] count;

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (egress_transfer[index] | egress_clear[index]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (reset | egress_clear[index])
          count <= 32'd0;
        else
          count <= count + 1'b1;
      end

      assign egress_count[32*index +: 32] = count;
    end
  endgenerate

  // a clear in the same cycle as an error wins, as for the counters
  always @(posedge clk) begin
    if (reset)
      parity_sticky <= 8'd0;
    else
      parity_sticky <= (parity_sticky | parity_error) & ~sticky_clear;
  end

  // read multiplexer
  always @(*) begin
    read_value = 32'd0;
    case (request_addr[11:0])
      12'h000: read_value = {ID_PART, revision};
      12'h001: read_value = {29'd0, bist_fail, bist_done, bist_busy};
      12'h002: read_value = bist_fail_slice;
      12'h003: read_value = {28'd0, bist_fail_fifo};
      12'h004: read_value = bist_cycles;
      12'h010: read_value = parity_count[31:0];
      12'h011: read_value = parity_count[63:32];
      12'h012: read_value = parity_count[95:64];
      12'h013: read_value = parity_count[127:96];
      12'h014: read_value = parity_count[159:128];
      12'h015: read_value = parity_count[191:160];
      12'h016: read_value = parity_count[223:192];
      12'h017: read_value = parity_count[255:224];
      12'h018: read_value = {24'd0, parity_sticky};
      12'h020: read_value = egress_count[31:0];
      12'h021: read_value = egress_count[63:32];
      default: read_value = 32'd0;
    endcase
  end

endmodule
