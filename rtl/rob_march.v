module rob_march #(
  parameter ADDRESS_BITS = 7,
  parameter RETURN_LATENCY = 3
) (
  input                     clk,
  input                     reset,
  input                     start,
  output                    active,
  output                    done,
  output                    access_valid,
  output                    access_write,
  output [ADDRESS_BITS-1:0] access_address,
  output [63:0]             access_data,
  output                    check_valid,
  output [63:0]             check_data
);

  localparam [ADDRESS_BITS-1:0] LAST_ADDRESS = {ADDRESS_BITS{1'b1}};

  reg                    start_q;
  reg                    active_q;
  reg                    done_q;
  reg                    running;
  reg [2:0]              element;
  reg                    phase;
  reg [ADDRESS_BITS-1:0] address;
  reg [RETURN_LATENCY:0] check_pipe;
  reg [RETURN_LATENCY:0] value_pipe;

  // elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  wire two_accesses;
  wire descending;
  wire element_end;
  wire write_now;
  wire read_now;

  assign two_accesses = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (address == {ADDRESS_BITS{1'b0}}) : (address == LAST_ADDRESS);
  assign write_now = (element == 3'd0) || phase;
  assign read_now = running && !write_now;

  always @(posedge clk) begin
    start_q <= start;
  end

  // sequencing
  always @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      done_q <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= {ADDRESS_BITS{1'b0}};
    end else if (!active_q) begin
      if (start_q && !done_q) begin
        active_q <= 1'b1;
        running <= 1'b1;
        element <= 3'd0;
        phase <= 1'b0;
        address <= {ADDRESS_BITS{1'b0}};
      end
      if (done_q && !start_q)
        done_q <= 1'b0;
    end else if (running) begin
      if (two_accesses && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!element_end) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else begin
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : {ADDRESS_BITS{1'b0}};
          if (element == 3'd5)
            running <= 1'b0;
        end
      end
    end else if (check_pipe == {(RETURN_LATENCY+1){1'b0}}) begin
      active_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  // read return tracking
  always @(posedge clk) begin
    if (reset) begin
      check_pipe <= {(RETURN_LATENCY+1){1'b0}};
      value_pipe <= {(RETURN_LATENCY+1){1'b0}};
    end else begin
      check_pipe <= {check_pipe[RETURN_LATENCY-1:0], read_now};
      value_pipe <= {value_pipe[RETURN_LATENCY-1:0], !element[0]};
    end
  end

  assign active = active_q;
  assign done = done_q;
  assign access_valid = running;
  assign access_write = write_now;
  assign access_address = address;
  assign access_data = {64{element[0]}};
  assign check_valid = check_pipe[RETURN_LATENCY];
  assign check_data = {64{value_pipe[RETURN_LATENCY]}};

endmodule
