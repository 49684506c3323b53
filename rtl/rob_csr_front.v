module rob_csr_front (
  input         reg_clk,
  input         reg_reset,
  input         core_clk,
  input         core_reset,
  input         core_reset_pin_n,
  input         scan_en,
  input         csr_req,
  input         csr_write,
  input  [15:0] csr_addr,
  input  [31:0] csr_wdata,
  output        csr_ack,
  output [31:0] csr_rdata,
  output        access_valid,
  output        access_write,
  output [15:0] access_addr,
  output [31:0] access_wdata,
  input         access_done,
  input  [31:0] access_rdata
);

  // an access is acknowledged no earlier than this many reg_clk edges after
  // it starts, to keep the fastest top-register access at 8 cycles or more
  localparam [3:0] MINIMUM_CYCLES = 4'd7;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT_ACK = 2'd1;
  localparam [1:0] WAIT_RELEASE = 2'd2;

  // reg_clk side
  reg [1:0]  state;
  reg [3:0]  elapsed;
  reg        request;
  reg        ack;
  reg [31:0] read_data_out;
  reg        field_write;
  reg [15:0] field_addr;
  reg [31:0] field_wdata;

  // core_clk side
  reg        acknowledge;
  reg        serving;
  reg [31:0] read_data_hold;

  wire start;
  wire ack_seen;
  wire core_in_reset;
  wire core_reset_done;
  wire core_pin_high;
  wire request_seen;
  wire field_clk;

  // reg_clk side
  rob_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (ack_seen)
  );

  // the core reset pin is seen about when the core logic enters reset, the
  // core's own reset register tells when it has left
  rob_sync u_core_pin_sync (
    .clk      (reg_clk),
    .data_in  (core_reset_pin_n),
    .data_out (core_pin_high)
  );

  rob_sync u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (core_reset),
    .data_out (core_reset_done)
  );

  assign core_in_reset = !core_pin_high | core_reset_done;

  // a new access starts out of reset, once the previous handshake is back at zero
  assign start = !reg_reset & (state == IDLE) & csr_req & !ack & !ack_seen;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      state <= IDLE;
      elapsed <= 4'd0;
      request <= 1'b0;
      ack <= 1'b0;
    end else begin
      ack <= 1'b0;
      if (state != IDLE && elapsed != 4'hf)
        elapsed <= elapsed + 1'b1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_ACK;
            elapsed <= 4'd0;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            state <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          // data read before a core reset may be returned only within 12 core_clk
          // cycles of it, so an access that sees the reset here starts again from
          // the held request and is served after the reset
          if (core_in_reset) begin
            state <= IDLE;
          end else if (!ack_seen && elapsed >= MINIMUM_CYCLES) begin
            state <= IDLE;
            ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // read data taken from the core register once its acknowledge is seen
  always @(posedge reg_clk) begin
    if (reg_reset)
      read_data_out <= 32'd0;
    else if (state == WAIT_ACK && ack_seen)
      read_data_out <= read_data_hold;
  end

  // request fields, held for the core side until the handshake returns to zero.
  // the gate stays shut in reset, because a request cut short by the reset may
  // still be crossing with them, and the fields need no reset
  rob_clock_gate u_field_gate (
    .clk         (reg_clk),
    .enable      (start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always @(posedge field_clk) begin
    field_write <= csr_write;
    field_addr <= csr_addr;
    field_wdata <= csr_wdata;
  end

  assign csr_ack = ack;
  assign csr_rdata = read_data_out;

  // core_clk side
  rob_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign access_valid = request_seen & !acknowledge & !serving;
  assign access_write = field_write;
  assign access_addr = field_addr;
  assign access_wdata = field_wdata;

  always @(posedge core_clk) begin
    if (core_reset) begin
      serving <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (access_valid)
        serving <= 1'b1;
      if (access_done) begin
        serving <= 1'b0;
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request_seen)
        acknowledge <= 1'b0;
    end
  end

  // no reset and no clock gate, and never loaded in reset, so an
  // acknowledge already crossing keeps the data read before the reset
  always @(posedge core_clk) begin
    if (access_done && !core_reset)
      read_data_hold <= access_rdata;
  end

endmodule
