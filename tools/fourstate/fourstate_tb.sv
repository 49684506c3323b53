`timescale 1ns/1ps

module fourstate_top;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  wire [7:0]  cpl_ready;
  wire [1:0]  eg_valid;
  wire [63:0] eg0_data;
  wire [63:0] eg1_data;
  wire        csr_ack;
  wire [31:0] csr_rdata;

  // 900 MHz and 250 MHz
  always begin
    #0.556 core_clk = 1'b1;
    #0.555 core_clk = 1'b0;
  end

  always begin
    #2.3 reg_clk = 1'b1;
    #1.7 reg_clk = 1'b0;
  end

  rob_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cpl0_valid (1'b0), .cpl0_ready (cpl_ready[0]), .cpl0_data (80'd0),
    .cpl1_valid (1'b0), .cpl1_ready (cpl_ready[1]), .cpl1_data (80'd0),
    .cpl2_valid (1'b0), .cpl2_ready (cpl_ready[2]), .cpl2_data (80'd0),
    .cpl3_valid (1'b0), .cpl3_ready (cpl_ready[3]), .cpl3_data (80'd0),
    .cpl4_valid (1'b0), .cpl4_ready (cpl_ready[4]), .cpl4_data (80'd0),
    .cpl5_valid (1'b0), .cpl5_ready (cpl_ready[5]), .cpl5_data (80'd0),
    .cpl6_valid (1'b0), .cpl6_ready (cpl_ready[6]), .cpl6_data (80'd0),
    .cpl7_valid (1'b0), .cpl7_ready (cpl_ready[7]), .cpl7_data (80'd0),
    .eg0_valid  (eg_valid[0]),
    .eg0_ready  (1'b1),
    .eg0_data   (eg0_data),
    .eg1_valid  (eg_valid[1]),
    .eg1_ready  (1'b1),
    .eg1_data   (eg1_data),
    .csr_req    (1'b0),
    .csr_write  (1'b0),
    .csr_addr   (16'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // edges since the last change of each reset pin
  integer core_edges = 0;
  integer reg_edges = 0;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  always @(posedge reg_clk)
    reg_edges = reg_edges + 1;

  integer errors = 0;
  integer core_samples = 0;
  integer reg_samples = 0;
  bit     core_armed = 0;
  bit     reg_armed = 0;

  // the first time of each fault is printed, every one is counted
  bit reported [string];

  task automatic report(input string name, input string problem);
    errors = errors + 1;
    if (!reported.exists({name, problem})) begin
      reported[{name, problem}] = 1;
      $display("fourstate: %0.3f ns %s %s", $realtime, name, problem);
    end
  endtask

  task automatic check_output(input string name, input logic value, input bit must_be_low);
    if ($isunknown(value))
      report(name, "is unknown");
    else if (must_be_low && value)
      report(name, "is high where it must be low");
  endtask

  // ports and egress, sampled mid-cycle
  always @(negedge core_clk) begin
    bit in_reset;

    if (!core_rst_n && core_edges >= 4)
      core_armed = 1;
    in_reset = (!core_rst_n && core_edges >= 4) || (core_rst_n && core_edges < 4);

    if (core_armed) begin
      core_samples = core_samples + 1;
      for (int port = 0; port < 8; port++)
        check_output($sformatf("cpl%0d_ready", port), cpl_ready[port], in_reset);

      // no completion is offered, so no descriptor may appear
      check_output("eg0_valid", eg_valid[0], 1'b1);
      check_output("eg1_valid", eg_valid[1], 1'b1);
    end
  end

  // no request is made, so csr_ack stays low throughout
  always @(negedge reg_clk) begin
    if (!reg_rst_n && reg_edges >= 3)
      reg_armed = 1;

    if (reg_armed) begin
      reg_samples = reg_samples + 1;
      check_output("csr_ack", csr_ack, 1'b1);
    end
  end

  task automatic expect_ready(input string phase);
    for (int port = 0; port < 8; port++)
      if (cpl_ready[port] !== 1'b1)
        report($sformatf("cpl%0d_ready", port), {"is not high at the end of ", phase});
  endtask

  // the 40 ns minimum, with both clocks running
  initial begin
    #40.3;
    core_rst_n = 1'b1;
    core_edges = 0;
    reg_rst_n = 1'b1;
    reg_edges = 0;

    repeat (100) @(posedge core_clk);
    #0.3;
    expect_ready("the first run");

    // second reset from a live state, the register reset starting later
    core_rst_n = 1'b0;
    core_edges = 0;
    #5.0;
    reg_rst_n = 1'b0;
    reg_edges = 0;
    #35.0;
    core_rst_n = 1'b1;
    core_edges = 0;
    #5.0;
    reg_rst_n = 1'b1;
    reg_edges = 0;

    repeat (100) @(posedge core_clk);
    #0.3;
    expect_ready("the second run");

    $display("fourstate: rob_top, %0d core and %0d register samples, %0d errors",
             core_samples, reg_samples, errors);
    if (errors == 0 && core_samples > 200 && reg_samples > 50)
      $display("fourstate: bench passed");
    else begin
      $display("fourstate: bench failed");
      $error("four-state check failed");
    end
    $finish;
  end

endmodule

module fourstate_slice;

  reg core_clk = 1'b0;
  reg rst_n = 1'b0;

  wire        in_ready;
  wire        out_valid;
  wire [63:0] out_desc;
  wire        rb_ack;
  wire [31:0] rb_rdata;
  wire        mb_done;
  wire [7:0]  mb_fail;

  always begin
    #0.556 core_clk = 1'b1;
    #0.555 core_clk = 1'b0;
  end

  rob_slice dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_local  (7'd0),
    .in_seq    (6'd0),
    .in_desc   (64'd0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_desc  (out_desc),
    .rb_req    (1'b0),
    .rb_write  (1'b0),
    .rb_addr   (12'd0),
    .rb_wdata  (32'd0),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata),
    .mb_start  (1'b0),
    .mb_done   (mb_done),
    .mb_fail   (mb_fail),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  integer core_edges = 0;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  integer errors = 0;
  integer core_samples = 0;
  bit     core_armed = 0;

  // the first time of each fault is printed, every one is counted
  bit reported [string];

  task automatic report(input string name, input string problem);
    errors = errors + 1;
    if (!reported.exists({name, problem})) begin
      reported[{name, problem}] = 1;
      $display("fourstate: %0.3f ns %s %s", $realtime, name, problem);
    end
  endtask

  task automatic check_output(input string name, input logic value, input bit must_be_low);
    if ($isunknown(value))
      report(name, "is unknown");
    else if (must_be_low && value)
      report(name, "is high where it must be low");
  endtask

  // rst_n is registered in the slice, so its outputs clear on the second edge
  always @(negedge core_clk) begin
    bit in_reset;

    if (!rst_n && core_edges >= 2)
      core_armed = 1;
    in_reset = (!rst_n && core_edges >= 2) || (rst_n && core_edges < 2);

    if (core_armed) begin
      core_samples = core_samples + 1;
      check_output("in_ready", in_ready, in_reset);

      // nothing is offered or requested, so these stay low
      check_output("out_valid", out_valid, 1'b1);
      check_output("rb_ack", rb_ack, 1'b1);
      check_output("mb_done", mb_done, 1'b1);
    end
  end

  task automatic expect_ready(input string phase);
    if (in_ready !== 1'b1)
      report("in_ready", {"is not high at the end of ", phase});
  endtask

  // rst_n comes from a flop in the top, so it changes just after an edge
  initial begin
    #40.3;
    @(posedge core_clk) #0.1;
    rst_n = 1'b1;
    core_edges = 0;

    repeat (100) @(posedge core_clk);
    #0.1;
    expect_ready("the first run");

    rst_n = 1'b0;
    core_edges = 0;
    #40.0;
    @(posedge core_clk) #0.1;
    rst_n = 1'b1;
    core_edges = 0;

    repeat (100) @(posedge core_clk);
    #0.3;
    expect_ready("the second run");

    $display("fourstate: rob_slice, %0d core samples, %0d errors", core_samples, errors);
    if (errors == 0 && core_samples > 200)
      $display("fourstate: bench passed");
    else begin
      $display("fourstate: bench failed");
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
